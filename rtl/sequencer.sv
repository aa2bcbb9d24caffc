// Starts view sets, issues their column ops and keeps bank-half and tile-pair ownership.
module sequencer
  import coffeeberry_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic enable,

  // frames from view_rx
  input  logic frame_start,
  input  logic frame_forward,
  input  logic [1:0] frame_passes_log2,
  input  logic frame_work_pair,
  input  logic frame_half,
  input  logic sample_claim,
  input  logic frame_done,
  output logic shadow_busy,
  output logic [1:0] half_free,

  // view_tx jobs
  output logic drain_start,
  output logic drain_clear,
  output logic drain_half,
  input  logic drain_done,

  // tile operations
  input  logic [1:0] tile_block,
  output logic [1:0] pair_busy,

  // issue bus
  output logic table_swap,
  output logic issue_valid,
  output op_kind_t issue_kind,
  output logic issue_forward,
  output logic issue_half,
  output logic [1:0] issue_position,
  output logic [7:0] issue_column,
  output logic [LANES-1:0] issue_lane_mask,
  output logic issue_read_pair,
  output logic issue_write_pair,
  output logic issue_first,
  output logic issue_last,
  input  logic set_done,

  output logic status_busy,
  output logic status_forward,
  output logic status_pending
);

  localparam logic [2:0] HALF_DIRTY = 3'd0;      // samples or unknown data, free
  localparam logic [2:0] HALF_CLEAN = 3'd1;      // all zero, free
  localparam logic [2:0] HALF_LOADING = 3'd2;
  localparam logic [2:0] HALF_LOADED = 3'd3;
  localparam logic [2:0] HALF_ACTIVE = 3'd4;
  localparam logic [2:0] HALF_DRAINING = 3'd5;   // forward bins wait for view_tx
  localparam logic [2:0] HALF_UNLOADING = 3'd6;
  localparam logic [2:0] HALF_CLEARING = 3'd7;

  localparam logic [1:0] PHASE_GAP = 2'd0;
  localparam logic [1:0] PHASE_COLUMN = 2'd1;
  localparam logic [1:0] PHASE_FLUSH = 2'd2;

  // PENDING FRAME
  logic       pending_valid;
  logic       pending_done;
  logic       pending_claimed;
  logic       pending_forward;
  logic [1:0] pending_passes_log2;
  logic       pending_pair;
  logic       pending_half;

  // SETS IN FLIGHT
  logic [1:0] flight_valid;
  logic [1:0] flight_forward;
  logic [1:0] flight_half;
  logic [1:0] flight_pair;
  logic       flight_write;   // entry the next set takes
  logic       flight_oldest;  // entry the next set_done retires
  logic       flight_any;
  logic       flight_full;
  logic       oldest_forward;
  logic       oldest_half;

  // BANK HALVES
  logic [2:0] half_state [2];
  logic       drain_first;    // half that entered DRAINING first
  logic       drain_busy;
  logic       drain_job_half;

  // GENERATOR
  logic             gen_active;
  logic [1:0]       gen_phase;
  logic [1:0]       gen_position;
  logic [7:0]       gen_step;
  logic             gen_step_last;   // gen_step is 255
  logic [2:0]       gen_pass;
  logic [3:0]       gen_count;
  logic             gen_forward;
  logic             gen_half;
  logic             gen_pair;
  logic [2:0]       gen_pass_mask;   // 2^passes_log2 - 1
  logic             gen_pass_last;   // gen_pass equals gen_pass_mask
  logic             gen_swap;        // the next valid op carries table_swap
  logic             gen_final;       // the op decoded now is the last of the set
  logic             final_next;
  logic             last_forward;

  logic             op_valid;
  op_kind_t         op_kind;
  logic [7:0]       op_column;
  logic [LANES-1:0] op_lane_mask;
  logic             op_first;
  logic             op_last;
  logic             gap_end;
  logic             pass_end;
  logic             position_end;
  logic             gen_free;

  logic             start;
  logic             direction_ok;
  logic             half_ok;
  logic             half_ready;      // half_ok, one cycle old
  logic             tile_ok;
  logic [2:0]       pending_state;
  logic             clear_wanted;
  logic [1:0]       unload_wanted;
  logic             unload_half;
  logic [1:0]       half_done;
  logic [1:0]       half_started;

  // OP DECODE
  assign gap_end = gen_forward ? (gen_count == 4'(PRELOAD_CYCLES - 1)) : (gen_count == 4'(TILE_TURNAROUND - 1));
  assign pass_end = gen_pass_last;
  assign position_end = gen_step_last & pass_end;

  always_comb begin
    op_valid = 1'b0;
    op_kind = OP_IDLE;
    op_column = {gen_step[7:4], gen_step[3:0] ^ {4{gen_step[4]}}};
    op_first = 1'b0;
    case (gen_phase)
      PHASE_GAP: begin
        op_valid = gen_forward;
        op_kind = OP_PRELOAD;
        op_column = 8'd0;
        op_first = (gen_count == 4'd0);
      end
      PHASE_COLUMN: begin
        op_valid = 1'b1;
        op_kind = OP_COLUMN;
        op_first = (gen_step == 8'd0) & (gen_pass == 3'd0) & (!gen_forward | (PRELOAD_CYCLES == 0));
      end
      PHASE_FLUSH: begin
        op_valid = 1'b1;
        op_kind = OP_FLUSH;
      end
      default: begin
        op_valid = 1'b0;
      end
    endcase
  end

  // Lane l takes part in pass l mod 2^passes_log2; preload ops carry no lanes.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      op_lane_mask[l] = (gen_phase == PHASE_COLUMN) & ((3'(l) & gen_pass_mask) == gen_pass);
    end
  end

  // LAST OP
  // Whether the next op is the last one is decided a cycle ahead, so that the start of the
  // following set does not wait for the decode of the pointer.
  always_comb begin
    if (gen_forward & (FLUSH_CYCLES > 1)) begin
      final_next = (gen_phase == PHASE_FLUSH) & (gen_count == 4'(FLUSH_CYCLES - 2));
    end else if (gen_forward & (FLUSH_CYCLES == 1)) begin
      final_next = (gen_phase == PHASE_COLUMN) & (gen_position == 2'd3) & position_end;
    end else begin
      final_next = (gen_phase == PHASE_COLUMN) & (gen_position == 2'd3)
                 & ((gen_step_last & !gen_pass_last & (gen_pass + 3'd1 == gen_pass_mask))
                  | ((gen_step == 8'd254) & gen_pass_last & (gen_pass_mask == 3'd0)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_final <= 1'b0;
    end else begin
      gen_final <= !start & gen_active & !gen_final & final_next;
    end
  end

  assign op_last = gen_final;
  assign gen_free = !gen_active | gen_final;

  // START CONDITION
  always_comb begin
    pending_state = half_state[pending_half];
    if (pending_forward) begin
      half_ok = (pending_state == HALF_CLEAN);
      tile_ok = !tile_block[pending_pair];
    end else begin
      if (pending_claimed) begin
        half_ok = (pending_state == HALF_LOADED);
      end else begin
        half_ok = (pending_state == HALF_DIRTY) | (pending_state == HALF_CLEAN);
      end
      tile_ok = !tile_block[0] & !tile_block[1];
    end
  end

  // A change of direction waits until every earlier set has finished.
  assign flight_any = |flight_valid;
  assign flight_full = &flight_valid;
  assign direction_ok = (last_forward == pending_forward) | !flight_any;

  // The half check is registered for timing. A half leaves a usable state only by the claim
  // or the start of the pending frame itself, and both clear pending_done or pending_valid
  // first, so the old value never starts a set on a busy half.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_ready <= 1'b0;
    end else begin
      half_ready <= half_ok & !start;
    end
  end

  assign start = pending_valid & pending_done & enable & gen_free & !flight_full
               & direction_ok & half_ready & tile_ok;

  // PENDING SLOT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_done <= 1'b0;
      pending_claimed <= 1'b0;
    end else begin
      if (frame_start) begin
        pending_valid <= 1'b1;
        pending_done <= 1'b0;
        pending_claimed <= 1'b0;
      end else if (start) begin
        pending_valid <= 1'b0;
      end
      if (frame_done) begin
        pending_done <= 1'b1;
      end
      if (sample_claim) begin
        pending_claimed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      pending_forward <= frame_forward;
      pending_passes_log2 <= frame_forward ? frame_passes_log2 : 2'd0;
      pending_pair <= frame_work_pair;
      pending_half <= frame_half;
    end
  end

  // GENERATOR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_active <= 1'b0;
      gen_phase <= PHASE_GAP;
      gen_swap <= 1'b0;
      last_forward <= 1'b0;
    end else begin
      if (op_valid & gen_active) begin
        gen_swap <= 1'b0;
      end
      if (start) begin
        gen_active <= 1'b1;
        gen_swap <= 1'b1;
        last_forward <= pending_forward;
        if ((pending_forward ? PRELOAD_CYCLES : TILE_TURNAROUND) == 0) begin
          gen_phase <= PHASE_COLUMN;
        end else begin
          gen_phase <= PHASE_GAP;
        end
      end else if (gen_final) begin
        gen_active <= 1'b0;
      end else if (gen_active) begin
        case (gen_phase)
          PHASE_GAP: begin
            if (gap_end) begin
              gen_phase <= PHASE_COLUMN;
            end
          end
          PHASE_COLUMN: begin
            if (position_end & (gen_position == 2'd3)) begin
              gen_phase <= PHASE_FLUSH;
            end else if (position_end & ((gen_forward ? PRELOAD_CYCLES : TILE_TURNAROUND) != 0)) begin
              gen_phase <= PHASE_GAP;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      gen_position <= 2'd0;
      gen_step <= 8'd0;
      gen_step_last <= 1'b0;
      gen_pass <= 3'd0;
      gen_pass_last <= (pending_passes_log2 == 2'd0);
      gen_count <= 4'd0;
      gen_forward <= pending_forward;
      gen_half <= pending_half;
      gen_pair <= pending_pair;
      gen_pass_mask <= {pending_passes_log2 == 2'd3, pending_passes_log2[1], pending_passes_log2 != 2'd0};
    end else if (gen_active) begin
      case (gen_phase)
        PHASE_COLUMN: begin
          gen_count <= 4'd0;
          if (pass_end) begin
            gen_pass <= 3'd0;
            gen_pass_last <= (gen_pass_mask == 3'd0);
            gen_step <= gen_step + 8'd1;
            gen_step_last <= (gen_step == 8'd254);
            if (gen_step_last) begin
              gen_position <= gen_position + 2'd1;
            end
          end else begin
            gen_pass <= gen_pass + 3'd1;
            gen_pass_last <= (gen_pass + 3'd1 == gen_pass_mask);
          end
        end
        default: begin
          gen_count <= gen_count + 4'd1;
        end
      endcase
    end
  end

  // ISSUE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      table_swap <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      issue_valid <= gen_active & op_valid;
      table_swap <= gen_active & op_valid & gen_swap;
      issue_first <= gen_active & op_valid & op_first;
      issue_last <= gen_active & op_valid & op_last;
    end
  end

  always_ff @(posedge clk) begin
    issue_kind <= op_kind;
    issue_forward <= gen_forward;
    issue_half <= gen_half;
    issue_position <= gen_position;
    issue_column <= op_column;
    issue_lane_mask <= gen_forward ? op_lane_mask : {LANES{1'b1}};
    issue_read_pair <= gen_pair ^ (!gen_forward & gen_position[0]);
    issue_write_pair <= gen_pair ^ (!gen_forward & gen_position[0]) ^ 1'b1;
  end

  // SETS IN FLIGHT
  // Two entries used in turn; a set takes one at its start and frees it at set_done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 2'b00;
      flight_write <= 1'b0;
      flight_oldest <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (start & (flight_write == 1'(e))) begin
          flight_valid[e] <= 1'b1;
        end else if (set_done & (flight_oldest == 1'(e))) begin
          flight_valid[e] <= 1'b0;
        end
      end
      if (start) begin
        flight_write <= !flight_write;
      end
      if (set_done) begin
        flight_oldest <= !flight_oldest;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (start & (flight_write == 1'(e))) begin
        flight_forward[e] <= pending_forward;
        flight_half[e] <= pending_half;
        flight_pair[e] <= pending_pair;
      end
    end
  end

  assign oldest_forward = flight_forward[flight_oldest];
  assign oldest_half = flight_half[flight_oldest];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_busy[p] = (flight_valid[0] & (!flight_forward[0] | (flight_pair[0] == 1'(p))))
                   | (flight_valid[1] & (!flight_forward[1] | (flight_pair[1] == 1'(p))));
    end
  end

  // VIEW_TX JOBS
  // A clear goes ahead of an unload because the waiting forward set needs it.
  assign clear_wanted = pending_valid & pending_forward & (half_state[pending_half] == HALF_DIRTY);
  assign unload_wanted[0] = (half_state[0] == HALF_DRAINING);
  assign unload_wanted[1] = (half_state[1] == HALF_DRAINING);
  assign unload_half = (&unload_wanted) ? drain_first : unload_wanted[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_start <= 1'b0;
      drain_busy <= 1'b0;
    end else begin
      drain_start <= !drain_busy & (clear_wanted | (|unload_wanted));
      if (!drain_busy & (clear_wanted | (|unload_wanted))) begin
        drain_busy <= 1'b1;
      end else if (drain_done) begin
        drain_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!drain_busy) begin
      drain_clear <= clear_wanted;
      drain_job_half <= clear_wanted ? pending_half : unload_half;
    end
  end

  assign drain_half = drain_job_half;

  // HALF STATES
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_done[h] = set_done & (oldest_half == 1'(h));
      half_started[h] = start & (pending_half == 1'(h));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_state[0] <= HALF_DIRTY;
      half_state[1] <= HALF_DIRTY;
      drain_first <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        // The events below never meet on one half; the order only serves timing.
        if (half_started[h]) begin
          half_state[h] <= HALF_ACTIVE;
        end else if (sample_claim & (frame_half == 1'(h))) begin
          half_state[h] <= HALF_LOADING;
        end else if (frame_done & pending_claimed & (pending_half == 1'(h))) begin
          half_state[h] <= HALF_LOADED;
        end else if (half_done[h]) begin
          half_state[h] <= oldest_forward ? HALF_DRAINING : HALF_DIRTY;
        end else if (drain_start & (drain_job_half == 1'(h))) begin
          half_state[h] <= drain_clear ? HALF_CLEARING : HALF_UNLOADING;
        end else if (drain_done & (drain_job_half == 1'(h))) begin
          half_state[h] <= HALF_CLEAN;
        end
      end
      for (int h = 0; h < 2; h++) begin
        if (half_done[h] & oldest_forward & (half_state[1 - h] != HALF_DRAINING)) begin
          drain_first <= 1'(h);
        end
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_free[h] = (half_state[h] == HALF_DIRTY) | (half_state[h] == HALF_CLEAN);
    end
  end

  // STATUS
  assign shadow_busy = pending_valid | gen_swap;
  assign status_busy = flight_any;
  assign status_forward = last_forward;
  assign status_pending = pending_valid;

endmodule
