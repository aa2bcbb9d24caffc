// Geometry, lanes, crossbar and merge accumulators of the projector slice.
module datapath
  import coffeeberry_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic header_write,
  input  logic [2:0] header_beat,
  input  logic [255:0] header_data,
  input  logic table_swap,

  input  logic issue_valid,
  input  op_kind_t issue_kind,
  input  logic issue_forward,
  input  logic issue_half,
  input  logic [1:0] issue_position,
  input  logic [7:0] issue_column,
  input  logic [LANES-1:0] issue_lane_mask,
  input  logic issue_read_pair,
  input  logic issue_write_pair,
  input  logic issue_first,
  input  logic issue_last,

  output logic [3:0] tile_request,
  output logic [3:0] tile_write,
  output logic [7:0] tile_address [4],
  output logic [127:0] tile_wdata [4],
  input  logic [127:0] tile_rdata [4],

  output logic bank_read,
  output logic [6:0] bank_read_address,
  input  logic [63:0] bank_rdata [16],
  output logic bank_write,
  output logic [6:0] bank_write_address,
  output logic [63:0] bank_wdata [16],

  output logic [3:0] window_errors,
  output logic step_error,
  output logic switch_read,
  output logic set_done,
  output logic busy
);

  localparam int STAGES = 13;

  typedef struct packed {
    op_kind_t kind;
    logic forward;
    logic half;
    logic [1:0] position;
    logic [7:0] column;
    logic [LANES-1:0] lane_mask;
    logic read_pair;
    logic write_pair;
    logic first;
    logic last;
  } op_t;

  typedef struct packed {
    op_kind_t kind;
    logic forward;
    logic [7:0] column;
    logic [LANES-1:0] lane_mask;
    logic read_pair;
    logic write_pair;
    logic last;
  } late_op_t;

  // OP PIPELINE
  // Stage k holds the op issued k cycles earlier. The bank address and the first flag
  // are used up by stage 4 and are not carried further.
  localparam int EARLY = 4;

  logic [STAGES:1] valid;
  op_t op [1:EARLY];
  late_op_t late [EARLY + 1:STAGES];
  logic [STAGES:1] column_op;
  logic [STAGES:1] forward_column;
  logic [STAGES:1] back_column;
  logic [STAGES:1] forward_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES - 1:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    op[1].kind <= issue_kind;
    op[1].forward <= issue_forward;
    op[1].half <= issue_half;
    op[1].position <= issue_position;
    op[1].column <= issue_column;
    op[1].lane_mask <= issue_lane_mask;
    op[1].read_pair <= issue_read_pair;
    op[1].write_pair <= issue_write_pair;
    op[1].first <= issue_first;
    op[1].last <= issue_last;
    for (int k = 2; k <= EARLY; k++) begin
      op[k] <= op[k - 1];
    end
    late[EARLY + 1].kind <= op[EARLY].kind;
    late[EARLY + 1].forward <= op[EARLY].forward;
    late[EARLY + 1].column <= op[EARLY].column;
    late[EARLY + 1].lane_mask <= op[EARLY].lane_mask;
    late[EARLY + 1].read_pair <= op[EARLY].read_pair;
    late[EARLY + 1].write_pair <= op[EARLY].write_pair;
    late[EARLY + 1].last <= op[EARLY].last;
    for (int k = EARLY + 2; k <= STAGES; k++) begin
      late[k] <= late[k - 1];
    end
  end

  always_comb begin
    for (int k = 1; k <= EARLY; k++) begin
      column_op[k] = valid[k] && (op[k].kind == OP_COLUMN);
      forward_op[k] = op[k].forward;
    end
    for (int k = EARLY + 1; k <= STAGES; k++) begin
      column_op[k] = valid[k] && (late[k].kind == OP_COLUMN);
      forward_op[k] = late[k].forward;
    end
    for (int k = 1; k <= STAGES; k++) begin
      forward_column[k] = column_op[k] && forward_op[k];
      back_column[k] = column_op[k] && !forward_op[k];
    end
  end

  assign busy = |valid;

  // CLOCK GATES
  // The enables come from registers that look one stage back, so the gates see them
  // early. Reset sets them, which opens the gates from the second cycle of reset.
  logic lane_active;
  logic merge_active;
  logic [LANES-1:0] lane_clock;
  logic merge_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_active <= 1'b1;
      merge_active <= 1'b1;
    end else begin
      lane_active <= |valid[11:3];
      merge_active <= |(valid[9:4] & forward_op[9:4]);
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_gate
    clock_gate u_lane_gate (
      .clk(clk),
      .enable(lane_active),
      .test_enable(scan_en),
      .gclk(lane_clock[l])
    );
  end

  clock_gate u_merge_gate (
    .clk(clk),
    .enable(merge_active),
    .test_enable(scan_en),
    .gclk(merge_clock)
  );

  // GEOMETRY
  logic [7:0] channel;
  logic [7:0] channel_late;
  logic [7:0] channel_fraction_late;
  logic [7:0] row [LANES];
  logic [7:0] row_fraction [LANES];
  logic [7:0] corner_weight [LANES];
  logic [LANES-1:0] in_window;

  geometry u_geometry (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .header_write(header_write),
    .header_beat(header_beat),
    .header_data(header_data),
    .table_swap(table_swap),
    .position(issue_position),
    .column(issue_column),
    .channel(channel),
    .channel_late(channel_late),
    .channel_fraction_late(channel_fraction_late),
    .row(row),
    .row_fraction(row_fraction),
    .corner_weight(corner_weight),
    .in_window(in_window)
  );

  // WINDOW COUNT
  logic [3:0] outside_count;

  always_comb begin
    outside_count = '0;
    for (int l = 0; l < LANES; l++) begin
      outside_count = outside_count + 4'(late[5].lane_mask[l] && !in_window[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_errors <= '0;
    end else begin
      window_errors <= column_op[5] ? outside_count : 4'd0;
    end
  end

  // LANE CONTROL DELAYS
  logic channel_parity [6:7];
  logic [7:0] channel_fraction_delay [6:8];
  logic [3:0] row_delay [LANES][6:7];
  logic [LANES-1:0] in_window_delay [6:11];

  always_ff @(posedge clk) begin
    channel_parity[6] <= channel_late[0];
    channel_parity[7] <= channel_parity[6];
    channel_fraction_delay[6] <= channel_fraction_late;
    channel_fraction_delay[7] <= channel_fraction_delay[6];
    channel_fraction_delay[8] <= channel_fraction_delay[7];
    for (int l = 0; l < LANES; l++) begin
      row_delay[l][6] <= row[l][3:0];
      row_delay[l][7] <= row_delay[l][6];
    end
    in_window_delay[6] <= in_window;
    for (int k = 7; k <= 11; k++) begin
      in_window_delay[k] <= in_window_delay[k - 1];
    end
  end

  // ROW-BANK READ
  // Backprojection gathers straight from the channel register, forward projection
  // fetches from the tracker one cycle later. The sequencer keeps the two apart.
  logic gather;
  logic fetch;
  logic [6:0] fetch_address;
  logic fetch_first;

  assign gather = back_column[4];
  assign bank_read = gather || fetch;
  assign bank_read_address = gather ? {op[4].half, op[4].position, channel[4:1]} : fetch_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_read <= 1'b0;
    end else begin
      switch_read <= (gather && op[4].first) || (fetch && fetch_first);
    end
  end

  // MERGE TRACKER
  logic channel_step_error;
  logic [9:6] queue_hit;
  logic arrival_forwarded;
  logic [1:0] fill;
  logic evict_slot;
  logic [1:0][2:0] base;
  logic [1:0][1:0] update;

  merge_tracker u_merge_tracker (
    .clk(clk),
    .rst_n(rst_n),
    .valid(valid[4] && op[4].forward),
    .kind(op[4].kind),
    .half(op[4].half),
    .position(op[4].position),
    .first(op[4].first),
    .channel(channel),
    .fetch(fetch),
    .fetch_address(fetch_address),
    .fetch_first(fetch_first),
    .step_error(channel_step_error),
    .queue_hit(queue_hit),
    .arrival_forwarded(arrival_forwarded),
    .fill(fill),
    .evict_slot(evict_slot),
    .base(base),
    .update(update),
    .write_back(bank_write),
    .write_address(bank_write_address)
  );

  // LANES
  logic [1:0][15:0] sample_low [LANES];
  logic [1:0][15:0] sample_high [LANES];
  logic [31:0] remainder [LANES];
  logic [31:0] part_u [LANES];
  logic [31:0] part_v [LANES];
  logic [31:0] part_w [LANES];
  logic [31:0] new_sum [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane u_lane (
      .clk(lane_clock[l]),
      .voxel(tile_rdata[2 * op[4].read_pair + l / 4][32 * (l % 4) +: 32]),
      .channel_fraction(channel_fraction_late),
      .row_fraction(row_fraction[l]),
      .corner_weight(corner_weight[l]),
      .sample_low(sample_low[l]),
      .sample_high(sample_high[l]),
      .back_multiply_early(back_column[8]),
      .channel_fraction_late(channel_fraction_delay[8]),
      .keep_sum(!(late[11].lane_mask[l] && in_window_delay[11][l])),
      .old_sum(tile_rdata[2 * late[12].read_pair + l / 4][32 * (l % 4) +: 32]),
      .remainder(remainder[l]),
      .part_u(part_u[l]),
      .part_v(part_v[l]),
      .part_w(part_w[l]),
      .new_sum(new_sum[l])
    );
  end

  // CROSSBAR
  logic [3:0] gather_row [LANES];
  logic [3:0] forward_row [LANES];
  logic [LANES-1:0] active;
  logic [LANES-1:0] dropped;
  logic [31:0] lower_addend [BANKS][2];
  logic [31:0] upper_addend [BANKS][2];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      gather_row[l] = row_delay[l][7];
      forward_row[l] = row_delay[l][7];
      active[l] = forward_column[7] && late[7].lane_mask[l] && in_window_delay[7][l];
    end
  end

  crossbar u_crossbar (
    .clk(merge_clock),
    .bank_data(bank_rdata),
    .pair_offset(channel_parity[7]),
    .gather_row(gather_row),
    .sample_low(sample_low),
    .sample_high(sample_high),
    .active(active),
    .forward_row(forward_row),
    .dropped(dropped),
    .remainder(remainder),
    .part_u(part_u),
    .part_v(part_v),
    .part_w(part_w),
    .lower_addend(lower_addend),
    .upper_addend(upper_addend)
  );

  // STEP ERRORS
  logic [7:6] step_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_delay <= '0;
      step_error <= 1'b0;
    end else begin
      step_delay <= {step_delay[6], channel_step_error};
      step_error <= step_delay[7] || (|dropped);
    end
  end

  // MERGE ACCUMULATORS
  for (genvar b = 0; b < BANKS; b++) begin : g_merge
    merge u_merge (
      .clk(merge_clock),
      .lower_addend(lower_addend[b]),
      .upper_addend(upper_addend[b]),
      .read_data(bank_rdata[b]),
      .queue_hit(queue_hit),
      .arrival_forwarded(arrival_forwarded),
      .fill_early(fill),
      .evict_slot_early(evict_slot),
      .base_early(base),
      .update_early(update),
      .write_data(bank_wdata[b])
    );
  end

  // TILE BUFFERS
  // Forward projection reads voxels in stage 1. Backprojection reads the old sums in
  // stage 9 and writes the new ones in stage 13, both macros of a pair at the column.
  logic forward_read;
  logic back_read;
  logic back_write;
  logic [127:0] sum_word [2];

  assign forward_read = forward_column[1];
  assign back_read = back_column[9];
  assign back_write = back_column[13];

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      sum_word[u] = '0;
      for (int l = 4 * u; l < 4 * u + 4; l++) begin
        if (l < LANES) begin
          sum_word[u][32 * (l % 4) +: 32] = new_sum[l];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic pair;
      pair = 1'(i / 2);
      tile_request[i] = 1'b0;
      tile_write[i] = 1'b0;
      tile_address[i] = op[1].column;
      tile_wdata[i] = sum_word[i % 2];
      if (back_write && late[13].write_pair == pair) begin
        tile_request[i] = 1'b1;
        tile_write[i] = 1'b1;
        tile_address[i] = late[13].column;
      end else if (back_read && late[9].read_pair == pair) begin
        tile_request[i] = 1'b1;
        tile_address[i] = late[9].column;
      end else if (forward_read && op[1].read_pair == pair) begin
        tile_request[i] = 1'b1;
      end
    end
  end

  // VIEW-SET END
  // Raised in the cycle after the last write of the op marked last, so that any read
  // requested from then on sees it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_done <= 1'b0;
    end else begin
      set_done <= (valid[10] && late[10].forward && late[10].last) || (valid[13] && !late[13].forward && late[13].last);
    end
  end

endmodule
