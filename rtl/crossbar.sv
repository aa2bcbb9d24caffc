// Routing between row banks and lanes: row gather for backprojection, lane-group sums per bank for forward projection.
module crossbar
  import coffeeberry_pkg::*;
(
  input  logic clk,

  // BACKPROJECTION, stage 7
  input  logic [63:0] bank_data [BANKS],
  input  logic pair_offset,                    // c & 1
  input  logic [3:0] gather_row [LANES],
  output logic [1:0][15:0] sample_low [LANES],
  output logic [1:0][15:0] sample_high [LANES],

  // FORWARD GROUPS, stage 7
  input  logic [LANES-1:0] active,
  input  logic [3:0] forward_row [LANES],
  output logic [LANES-1:0] dropped,

  // FORWARD SUMS, stage 8
  input  logic [31:0] remainder [LANES],       // V - pu - pv
  input  logic [31:0] part_u [LANES],
  input  logic [31:0] part_v [LANES],
  input  logic [31:0] part_w [LANES],

  // FORWARD ROUTING, stage 9
  output logic [31:0] lower_addend [BANKS][2],   // row r = b of its group, low and high word half
  output logic [31:0] upper_addend [BANKS][2]    // row r+1 = b of its group
);

  // SAMPLE PAIRS AT THE CHANNEL OFFSET
  logic [31:0] bank_pair [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_pair[b] = pair_offset ? bank_data[b][47:16] : bank_data[b][31:0];
    end
  end

  // ROW GATHER
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [31:0] low;
      logic [31:0] high;
      low = '0;
      high = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (gather_row[l] == 4'(b)) begin
          low = low | bank_pair[b];
        end
        if (b > 0 && gather_row[l] == 4'(b - 1)) begin
          high = high | bank_pair[b];
        end
      end
      sample_low[l] = low;
      sample_high[l] = high;
    end
  end

  // GROUPS
  // Lanes on one row form a group. The first lane of a row is its head and takes the
  // second one's contributions. Any further lane on that row is dropped.
  logic [LANES-1:0] same_row [LANES];
  logic [LANES-1:0] head;
  logic [LANES-1:0] partner [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int j = 0; j < LANES; j++) begin
        same_row[l][j] = (j > l) && active[l] && active[j] && (forward_row[l] == forward_row[j]);
      end
    end
    for (int j = 0; j < LANES; j++) begin
      int earlier;
      earlier = 0;
      for (int l = 0; l < LANES; l++) begin
        earlier = earlier + int'(same_row[l][j]);
      end
      head[j] = active[j] && (earlier == 0);
      dropped[j] = active[j] && (earlier >= 2);
    end
    for (int l = 0; l < LANES; l++) begin
      logic found;
      found = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        partner[l][j] = head[l] && same_row[l][j] && !found;
        found = found || same_row[l][j];
      end
    end
  end

  // The partner select has one copy for each of the four sums to keep the fan-out low.
  logic [LANES-1:0] group_head;
  logic [LANES-1:0] group_partner [4][LANES];
  logic [3:0] group_row [LANES];
  logic group_parity;

  always_ff @(posedge clk) begin
    group_head <= head;
    group_parity <= pair_offset;
    for (int k = 0; k < 4; k++) begin
      group_partner[k] <= partner;
    end
    group_row <= forward_row;
  end

  // GROUP SUMS
  // The contributions are linear in V, pu, pv and pw, so the group adds these first
  // and splits the sums one stage later.
  logic [31:0] sum_remainder [LANES];
  logic [31:0] sum_u [LANES];
  logic [31:0] sum_v [LANES];
  logic [31:0] sum_w [LANES];
  logic [LANES-1:0] sum_head;
  logic [3:0] sum_row [LANES];
  logic sum_parity;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic [31:0] other_remainder;
      logic [31:0] other_u;
      logic [31:0] other_v;
      logic [31:0] other_w;
      other_remainder = '0;
      other_u = '0;
      other_v = '0;
      other_w = '0;
      for (int j = l + 1; j < LANES; j++) begin
        if (group_partner[0][l][j]) begin
          other_remainder = other_remainder | remainder[j];
        end
        if (group_partner[1][l][j]) begin
          other_u = other_u | part_u[j];
        end
        if (group_partner[2][l][j]) begin
          other_v = other_v | part_v[j];
        end
        if (group_partner[3][l][j]) begin
          other_w = other_w | part_w[j];
        end
      end
      sum_remainder[l] <= remainder[l] + other_remainder;
      sum_u[l] <= part_u[l] + other_u;
      sum_v[l] <= part_v[l] + other_v;
      sum_w[l] <= part_w[l] + other_w;
    end
    sum_head <= group_head;
    sum_row <= group_row;
    sum_parity <= group_parity;
  end

  // BANK ROUTING
  // Bins c and c+1 go to the low and high word half for even c, swapped for odd c.
  logic [31:0] group_bin [LANES][4];
  logic [31:0] group_half [LANES][4];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      group_bin[l][0] = sum_remainder[l] + sum_w[l];
      group_bin[l][1] = sum_u[l] - sum_w[l];
      group_bin[l][2] = sum_v[l] - sum_w[l];
      group_bin[l][3] = sum_w[l];
      for (int k = 0; k < 4; k++) begin
        group_half[l][k] = sum_parity ? group_bin[l][k ^ 1] : group_bin[l][k];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < 2; k++) begin
        logic [31:0] lower;
        logic [31:0] upper;
        lower = '0;
        upper = '0;
        for (int l = 0; l < LANES; l++) begin
          if (sum_head[l] && sum_row[l] == 4'(b)) begin
            lower = lower | group_half[l][k];
          end
          if (b > 0 && sum_head[l] && sum_row[l] == 4'(b - 1)) begin
            upper = upper | group_half[l][k + 2];
          end
        end
        lower_addend[b][k] = lower;
        upper_addend[b][k] = upper;
      end
    end
  end

endmodule
