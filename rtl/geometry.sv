// Coefficient tables and the per-column channel and lane-row evaluation.
module geometry
  import coffeeberry_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic header_write,
  input  logic [2:0] header_beat,
  input  logic [255:0] header_data,
  input  logic table_swap,

  input  logic [1:0] position,                 // issue cycle
  input  logic [7:0] column,                   // issue cycle

  output logic [7:0] channel,                  // stage 4, signed
  output logic [7:0] channel_late,             // stage 5
  output logic [7:0] channel_fraction_late,    // stage 5
  output logic [7:0] row [LANES],              // stage 5, signed
  output logic [7:0] row_fraction [LANES],     // stage 5
  output logic [7:0] corner_weight [LANES],    // stage 5, from stage-5 registers
  output logic [LANES-1:0] in_window           // stage 5, from stage-5 registers
);

  function automatic logic [63:0] carry_save(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {carry[30:0], 1'b0, sum};
  endfunction

  // COEFFICIENT TABLES
  // The tables hold no control state, so their gates only follow the writes.
  logic [119:0] shadow_table [12];
  logic [119:0] active_table [12];
  logic [5:0] beat_clock;
  logic active_clock;

  for (genvar k = 0; k < 6; k++) begin : g_beat_gate
    clock_gate u_beat_gate (
      .clk(clk),
      .enable((header_write && header_beat == 3'(k + 1)) || !rst_n),
      .test_enable(scan_en),
      .gclk(beat_clock[k])
    );

    logic [119:0] even_set;
    logic [119:0] odd_set;

    always_ff @(posedge beat_clock[k]) begin
      even_set <= header_data[119:0];
      odd_set <= header_data[247:128];
    end

    assign shadow_table[2 * k] = even_set;
    assign shadow_table[2 * k + 1] = odd_set;
  end

  clock_gate u_active_gate (
    .clk(clk),
    .enable(table_swap || !rst_n),
    .test_enable(scan_en),
    .gclk(active_clock)
  );

  always_ff @(posedge active_clock) begin
    active_table <= shadow_table;
  end

  // ISSUE CYCLE: position select
  // The op that comes with table_swap already uses the new table, so the select
  // reads the shadow copy in that cycle. Each function has its own copy of x and y
  // to keep the fan-out of the row gates low.
  logic [119:0] coefficients [3];
  logic [3:0] x [3];
  logic [3:0] y [3];

  logic [3:0] pick_active;
  logic [3:0] pick_shadow;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pick_active[p] = !table_swap && (position == 2'(p));
      pick_shadow[p] = table_swap && (position == 2'(p));
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 3; q++) begin
      logic [119:0] selected;
      selected = '0;
      for (int p = 0; p < 4; p++) begin
        selected = selected | ({120{pick_active[p]}} & active_table[3 * p + q]) | ({120{pick_shadow[p]}} & shadow_table[3 * p + q]);
      end
      coefficients[q] <= selected;
      x[q] <= column[3:0];
      y[q] <= column[7:4];
    end
  end

  // STAGE 1: inner factors in carry-save form
  // S = 2^8 c0 + 2^2 (x P + y Q), with P = cxx x + cxy y + 4 cx and Q = cyy y + 4 cy.
  // P and Q are kept to 30 bits and the constant without its zero low byte, because
  // the rest never reaches the 32-bit result.
  logic [29:0] inner_p [3][2];
  logic [29:0] inner_q [3][2];
  logic [31:8] constant_term [3];
  logic [3:0] x_late [3];
  logic [3:0] y_late [3];

  always_ff @(posedge clk) begin
    for (int q = 0; q < 3; q++) begin
      logic [31:0] cx;
      logic [31:0] cy;
      logic [31:0] cxx;
      logic [31:0] cxy;
      logic [31:0] cyy;
      logic [31:0] rows_p [9];
      logic [31:0] rows_q [5];
      logic [31:0] level_p1 [6];
      logic [31:0] level_p2 [4];
      logic [31:0] level_p3 [3];
      logic [31:0] level_q1 [4];
      logic [31:0] level_q2 [3];
      cx = {{8{coefficients[q][47]}}, coefficients[q][47:24]};
      cy = {{8{coefficients[q][71]}}, coefficients[q][71:48]};
      cxx = {{16{coefficients[q][87]}}, coefficients[q][87:72]};
      cxy = {{16{coefficients[q][103]}}, coefficients[q][103:88]};
      cyy = {{16{coefficients[q][119]}}, coefficients[q][119:104]};

      for (int i = 0; i < 4; i++) begin
        rows_p[i] = x[q][i] ? (cxx << i) : 32'd0;
        rows_p[4 + i] = y[q][i] ? (cxy << i) : 32'd0;
        rows_q[i] = y[q][i] ? (cyy << i) : 32'd0;
      end
      rows_p[8] = cx << 2;
      rows_q[4] = cy << 2;

      for (int g = 0; g < 3; g++) begin
        {level_p1[2 * g + 1], level_p1[2 * g]} = carry_save(rows_p[3 * g], rows_p[3 * g + 1], rows_p[3 * g + 2]);
      end
      for (int g = 0; g < 2; g++) begin
        {level_p2[2 * g + 1], level_p2[2 * g]} = carry_save(level_p1[3 * g], level_p1[3 * g + 1], level_p1[3 * g + 2]);
      end
      {level_p3[1], level_p3[0]} = carry_save(level_p2[0], level_p2[1], level_p2[2]);
      level_p3[2] = level_p2[3];
      {level_p3[1], level_p3[0]} = carry_save(level_p3[0], level_p3[1], level_p3[2]);
      inner_p[q][0] <= level_p3[0][29:0];
      inner_p[q][1] <= level_p3[1][29:0];

      {level_q1[1], level_q1[0]} = carry_save(rows_q[0], rows_q[1], rows_q[2]);
      level_q1[2] = rows_q[3];
      level_q1[3] = rows_q[4];
      {level_q2[1], level_q2[0]} = carry_save(level_q1[0], level_q1[1], level_q1[2]);
      level_q2[2] = level_q1[3];
      {level_q2[1], level_q2[0]} = carry_save(level_q2[0], level_q2[1], level_q2[2]);
      inner_q[q][0] <= level_q2[0][29:0];
      inner_q[q][1] <= level_q2[1][29:0];

      // the dv function is only scaled by the plane index, so it is not rounded
      constant_term[q] <= coefficients[q][23:0] + ((q == 2) ? 24'd0 : 24'd128);
      x_late[q] <= x[q];
      y_late[q] <= y[q];
    end
  end

  // STAGE 2: outer products, reduced to four rows
  // Every row is a multiple of 4, so the two low bits are not kept.
  logic [31:2] partial [3][4];

  always_ff @(posedge clk) begin
    for (int q = 0; q < 3; q++) begin
      logic [31:0] rows [17];
      logic [31:0] level_1 [12];
      logic [31:0] level_2 [8];
      logic [31:0] level_3 [6];
      logic [31:0] level_4 [4];
      for (int i = 0; i < 4; i++) begin
        rows[i] = x_late[q][i] ? (32'(inner_p[q][0]) << (i + 2)) : 32'd0;
        rows[4 + i] = x_late[q][i] ? (32'(inner_p[q][1]) << (i + 2)) : 32'd0;
        rows[8 + i] = y_late[q][i] ? (32'(inner_q[q][0]) << (i + 2)) : 32'd0;
        rows[12 + i] = y_late[q][i] ? (32'(inner_q[q][1]) << (i + 2)) : 32'd0;
      end
      rows[16] = {constant_term[q], 8'b0};

      for (int g = 0; g < 5; g++) begin
        {level_1[2 * g + 1], level_1[2 * g]} = carry_save(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
      end
      level_1[10] = rows[15];
      level_1[11] = rows[16];
      for (int g = 0; g < 4; g++) begin
        {level_2[2 * g + 1], level_2[2 * g]} = carry_save(level_1[3 * g], level_1[3 * g + 1], level_1[3 * g + 2]);
      end
      for (int g = 0; g < 2; g++) begin
        {level_3[2 * g + 1], level_3[2 * g]} = carry_save(level_2[3 * g], level_2[3 * g + 1], level_2[3 * g + 2]);
      end
      level_3[4] = level_2[6];
      level_3[5] = level_2[7];
      for (int g = 0; g < 2; g++) begin
        {level_4[2 * g + 1], level_4[2 * g]} = carry_save(level_3[3 * g], level_3[3 * g + 1], level_3[3 * g + 2]);
      end
      for (int k = 0; k < 4; k++) begin
        partial[q][k] <= level_4[k][31:2];
      end
    end
  end

  // STAGE 3: function values
  // Only the channel and its weight are kept of u.
  logic [31:16] rounded_u;
  logic [31:2] rounded_v0;
  logic [31:2] step_dv;

  always_ff @(posedge clk) begin
    logic [31:2] u_sum;
    u_sum = partial[0][0] + partial[0][1] + partial[0][2] + partial[0][3];
    rounded_u <= u_sum[31:16];
    rounded_v0 <= partial[1][0] + partial[1][1] + partial[1][2] + partial[1][3];
    step_dv <= partial[2][0] + partial[2][1] + partial[2][2] + partial[2][3];
  end

  assign channel = rounded_u[31:24];

  // STAGE 4: lane rows
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic [31:2] rounded_v;
      rounded_v = rounded_v0 + 30'(l) * step_dv;
      row[l] <= rounded_v[31:24];
      row_fraction[l] <= rounded_v[23:16];
    end
    channel_late <= channel;
    channel_fraction_late <= rounded_u[23:16];
  end

  // STAGE 5: corner weights and window flags
  logic channel_inside;

  assign channel_inside = !channel_late[7] && (channel_late <= 8'd30);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [15:0] weight_product;
      weight_product = channel_fraction_late * row_fraction[l] + 16'd128;
      corner_weight[l] = weight_product[15:8];
      in_window[l] = channel_inside && !row[l][7] && (row[l] <= 8'd14);
    end
  end

endmodule
