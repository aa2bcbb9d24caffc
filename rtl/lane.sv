// One z-plane lane with the three weight multipliers that both directions share.
module lane (
  input  logic clk,                          // gated lane clock

  // FORWARD
  input  logic [31:0] voxel,                 // stage 4, tile read data
  input  logic [7:0] channel_fraction,       // stage 5, fu
  input  logic [7:0] row_fraction,           // stage 5, fv
  input  logic [7:0] corner_weight,          // stage 5, w11

  // BACKPROJECTION
  input  logic [1:0][15:0] sample_low,       // stage 7, row r at c and c+1
  input  logic [1:0][15:0] sample_high,      // stage 7, row r+1
  input  logic back_multiply_early,          // stage 8, backprojection column
  input  logic [7:0] channel_fraction_late,  // stage 8, fu
  input  logic keep_sum,                     // stage 11
  input  logic [31:0] old_sum,               // stage 12, tile read data

  output logic [31:0] remainder,             // stage 8, V - pu - pv
  output logic [31:0] part_u,                // stage 8, pu
  output logic [31:0] part_v,                // stage 8, pv
  output logic [31:0] part_w,                // stage 8, pw
  output logic [31:0] new_sum                // stage 13
);

  // FORWARD OPERANDS
  // The u and v products start in stage 5 and the w product in stage 6, after w11.
  logic [31:0] voxel_delay [5:7];
  logic [7:0] corner_weight_late;

  always_ff @(posedge clk) begin
    voxel_delay[5] <= voxel;
    voxel_delay[6] <= voxel_delay[5];
    voxel_delay[7] <= voxel_delay[6];
    corner_weight_late <= corner_weight;
  end

  // BACKPROJECTION WEIGHT DELAY
  logic [7:0] row_fraction_delay [6:8];
  logic [7:0] corner_weight_delay [7:8];

  always_ff @(posedge clk) begin
    row_fraction_delay[6] <= row_fraction;
    row_fraction_delay[7] <= row_fraction_delay[6];
    row_fraction_delay[8] <= row_fraction_delay[7];
    corner_weight_delay[7] <= corner_weight_late;
    corner_weight_delay[8] <= corner_weight_delay[7];
  end

  // GATHERED SAMPLES
  logic [15:0] s00;
  logic [15:0] s01;
  logic [15:0] s10;
  logic [15:0] s11;

  always_ff @(posedge clk) begin
    s00 <= sample_low[0];
    s01 <= sample_low[1];
    s10 <= sample_high[0];
    s11 <= sample_high[1];
  end

  // BACKPROJECTION OPERANDS
  logic [17:0] back_operand [3];
  logic [7:0] back_weight [3];

  logic [17:0] difference [3];

  assign difference[0] = 18'(signed'(s01)) - 18'(signed'(s00));
  assign difference[1] = 18'(signed'(s10)) - 18'(signed'(s00));
  assign difference[2] = 18'(signed'(s11)) - 18'(signed'(s10)) - 18'(signed'(s01)) + 18'(signed'(s00));

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      back_operand[k] <= difference[k];
    end
    back_weight[0] <= channel_fraction_late;
    back_weight[1] <= row_fraction_delay[8];
    back_weight[2] <= corner_weight_delay[8];
  end

  // MULTIPLIERS
  // Each multiplier has its own copy of the direction select to keep the fan-out low.
  logic [2:0] back_multiply;
  logic [31:0] operand [3];
  logic [7:0] weight [3];
  logic [39:0] product [3];

  always_ff @(posedge clk) begin
    back_multiply <= {3{back_multiply_early}};
  end

  always_comb begin
    operand[0] = back_multiply[0] ? 32'(signed'(back_operand[0])) : voxel_delay[5];
    operand[1] = back_multiply[1] ? 32'(signed'(back_operand[1])) : voxel_delay[5];
    operand[2] = back_multiply[2] ? 32'(signed'(back_operand[2])) : voxel_delay[6];
    weight[0] = back_multiply[0] ? back_weight[0] : channel_fraction;
    weight[1] = back_multiply[1] ? back_weight[1] : row_fraction;
    weight[2] = back_multiply[2] ? back_weight[2] : corner_weight_late;
  end

  for (genvar k = 0; k < 3; k++) begin : g_multiplier
    weight_multiplier u_multiplier (
      .clk(clk),
      .operand(operand[k]),
      .weight(weight[k]),
      .product(product[k])
    );
  end

  // FORWARD PARTS
  always_ff @(posedge clk) begin
    remainder <= voxel_delay[7] - product[0][39:8] - product[1][39:8];
    part_u <= product[0][39:8];
    part_v <= product[1][39:8];
  end

  assign part_w = product[2][39:8];

  // BACKPROJECTION SUM
  logic [15:0] s00_delay [9:11];
  logic [31:0] value;

  always_ff @(posedge clk) begin
    s00_delay[9] <= s00;
    s00_delay[10] <= s00_delay[9];
    s00_delay[11] <= s00_delay[10];
  end

  always_ff @(posedge clk) begin
    if (keep_sum) begin
      value <= '0;
    end else begin
      value <= {{8{s00_delay[11][15]}}, s00_delay[11], 8'b0} + product[0][31:0] + product[1][31:0] + product[2][31:0];
    end
  end

  always_ff @(posedge clk) begin
    new_sum <= old_sum + value;
  end

endmodule
