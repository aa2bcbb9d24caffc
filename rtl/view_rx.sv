// Splits s_view frames into the control beat, the geometry header and the row-bank samples.
module view_rx (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // s_view port, ahead of the skid buffer
  input  logic port_valid,
  input  logic port_last,
  output logic port_ready,
  input  logic slice_ready,

  // beats from the skid buffer
  input  logic s_valid,
  output logic s_ready,
  input  logic [255:0] s_data,
  input  logic s_last,

  // sequencer
  input  logic shadow_busy,
  input  logic table_swap,
  input  logic [1:0] half_free,
  output logic frame_start,
  output logic frame_forward,
  output logic [1:0] frame_passes_log2,
  output logic frame_work_pair,
  output logic frame_half,
  output logic sample_claim,
  output logic frame_done,

  // geometry shadow table
  output logic header_write,
  output logic [2:0] header_beat,
  output logic [255:0] header_data,

  // row-bank writes, one address per group of eight banks
  input  logic bank_write_busy,
  output logic [1:0] bank_write,
  output logic [1:0] bank_write_lower,  // write the lower 32 bits only
  output logic [6:0] bank_write_address [2],
  output logic [63:0] bank_wdata [16],

  output logic frame_error
);

  localparam logic [1:0] STATE_CONTROL = 2'd0;
  localparam logic [1:0] STATE_HEADER = 2'd1;
  localparam logic [1:0] STATE_SAMPLES = 2'd2;
  localparam logic [1:0] STATE_DISCARD = 2'd3;

  logic [1:0]   state;
  logic         forward;
  logic [6:0]   sample_beat;    // {position, pair, group}
  logic         claimed;
  logic         draining;       // frame over, sample writes still to finish
  logic         accept;
  logic         frame_end;
  logic         length_error;

  // sample stage
  logic         stage_valid;
  logic         stage_half;
  logic [6:0]   stage_beat;
  logic [255:0] stage_data;
  logic         stage_complete;
  logic         stage_write;
  logic         stage_group;
  logic [3:0]   stage_pair;
  logic         stage_ready;
  logic         stage_gclk;
  logic [1:0]   held_gclk;
  logic [1:0]   held_load;
  logic [1:0]   held_open;      // held pair not yet written, word 15 aside
  logic         frame_flush;
  logic [1:0]   tail_pending;   // word 15, or the open pair of a cut frame, still to write
  logic [1:0]   tail_lower;
  logic [1:0]   tail_write;
  logic         grant;

  // header admission
  logic         port_accept;
  logic         port_boundary;  // the next beat at the port is a control beat
  logic         table_claimed;
  logic         boundary_next;
  logic         claimed_next;
  logic         slice_full_next;

  // HEADER ADMISSION
  // The skid buffer would take up to two beats that view_rx does not want yet, so the control
  // beat is held at the port instead. A header taken there claims the shadow table until its
  // set issues its first op (table_swap).
  assign port_accept = port_valid & port_ready;
  assign boundary_next = port_accept ? port_last : port_boundary;
  assign claimed_next = (port_accept & port_boundary) | (table_claimed & !table_swap);

  // port_ready repeats the slice's s_ready rule (low while the skid register holds a word)
  // and adds the hold, so that s_view_tready comes from one flop. The slice sees s_valid only
  // with port_ready, so a change to the slice's rule must be made here too.
  assign slice_full_next = s_valid & !s_ready & (!slice_ready | port_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_boundary <= 1'b1;
      table_claimed <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_boundary <= boundary_next;
      table_claimed <= claimed_next;
      port_ready <= !slice_full_next & !(boundary_next & claimed_next);
    end
  end

  // INPUT HANDSHAKE
  always_comb begin
    case (state)
      STATE_CONTROL: begin
        s_ready = !shadow_busy;
      end
      STATE_HEADER: begin
        s_ready = 1'b1;
      end
      STATE_SAMPLES: begin
        s_ready = stage_ready & (claimed | half_free[frame_half]);
      end
      default: begin
        s_ready = 1'b1;
      end
    endcase
  end

  assign accept = s_valid & s_ready;

  // CONTROL BEAT
  assign frame_start = accept & (state == STATE_CONTROL);
  assign frame_forward = s_data[0];
  assign frame_passes_log2 = s_data[2:1];
  assign frame_work_pair = s_data[3];

  // HEADER BEATS 1 TO 6
  assign header_write = accept & (state == STATE_HEADER);
  assign header_data = s_data;

  // FRAME LENGTH
  always_comb begin
    frame_end = 1'b0;
    length_error = 1'b0;
    case (state)
      STATE_CONTROL: begin
        frame_end = s_last;
        length_error = s_last;
      end
      STATE_HEADER: begin
        frame_end = s_last | ((header_beat == 3'd6) & forward);
        length_error = (header_beat == 3'd6) ? (s_last == !forward) : s_last;
      end
      STATE_SAMPLES: begin
        frame_end = s_last | (sample_beat == 7'd127);
        length_error = s_last ^ (sample_beat == 7'd127);
      end
      default: begin
        frame_end = 1'b0;
        length_error = 1'b0;
      end
    endcase
  end

  assign sample_claim = accept & (state == STATE_SAMPLES) & !claimed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_CONTROL;
      frame_half <= 1'b0;
      header_beat <= 3'd1;
      sample_beat <= 7'd0;
      claimed <= 1'b0;
      draining <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      frame_error <= accept & length_error;
      if (frame_done) begin
        draining <= 1'b0;
      end
      if (accept) begin
        case (state)
          STATE_CONTROL: begin
            header_beat <= 3'd1;
            sample_beat <= 7'd0;
            claimed <= 1'b0;
          end
          STATE_HEADER: begin
            header_beat <= header_beat + 3'd1;
          end
          STATE_SAMPLES: begin
            sample_beat <= sample_beat + 7'd1;
            claimed <= 1'b1;
          end
          default: begin
            claimed <= 1'b0;
          end
        endcase
        if (state == STATE_DISCARD) begin
          if (s_last) begin
            state <= STATE_CONTROL;
          end
        end else if (frame_end) begin
          state <= s_last ? STATE_CONTROL : STATE_DISCARD;
          draining <= 1'b1;
          frame_half <= !frame_half;
        end else if (state == STATE_CONTROL) begin
          state <= STATE_HEADER;
        end else if ((state == STATE_HEADER) & (header_beat == 3'd6)) begin
          state <= STATE_SAMPLES;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      forward <= s_data[0];
    end
  end

  // The frame counts as received once its last sample word is in the banks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= draining & !frame_done & !stage_valid & !(|tail_pending);
    end
  end

  // SAMPLE STAGE
  assign stage_group = stage_beat[0];
  assign stage_pair = stage_beat[4:1];
  assign grant = !bank_write_busy;

  // Word j-1 of a row is written when pair j arrives; pair 0 only fills the held register.
  // Word 15 goes out in a later free cycle of its group, ahead of the group's next pair, and so
  // does the held word of a frame that ends early, with its upper half masked.
  always_comb begin
    stage_write = stage_valid & (stage_pair != 4'd0) & !tail_pending[stage_group];
    if (!stage_valid) begin
      stage_complete = 1'b0;
    end else if (tail_pending[stage_group]) begin
      stage_complete = (stage_pair == 4'd0) & grant;
    end else if (stage_pair == 4'd0) begin
      stage_complete = 1'b1;
    end else begin
      stage_complete = grant;
    end
  end

  assign stage_ready = !stage_valid | stage_complete;

  // The next frame's control beat waits until this frame's set has started, which needs
  // frame_done, so a stage that completes while draining holds the frame's last beat. A complete
  // frame ends on pair 15 in both groups and leaves no pair open.
  assign frame_flush = stage_complete & draining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= (accept & (state == STATE_SAMPLES)) | (stage_valid & !stage_complete);
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      ((accept & (state == STATE_SAMPLES)) | !rst_n),
    .test_enable (scan_en),
    .gclk        (stage_gclk)
  );

  always_ff @(posedge stage_gclk) begin
    stage_data <= s_data;
    stage_beat <= sample_beat;
    stage_half <= frame_half;
  end

  // HELD PAIRS
  // Each group keeps the previous pair of its eight rows.
  for (genvar g = 0; g < 2; g++) begin : group
    assign held_load[g] = stage_complete & (stage_group == g);

    clock_gate u_held_gate (
      .clk         (clk),
      .enable      (held_load[g] | !rst_n),
      .test_enable (scan_en),
      .gclk        (held_gclk[g])
    );

    logic [31:0] pairs [8];
    logic [6:0]  held_address;
    logic        open_next;
    logic        full_tail;
    logic        lower_tail;

    always_ff @(posedge held_gclk[g]) begin
      for (int k = 0; k < 8; k++) begin
        pairs[k] <= stage_data[32 * k +: 32];
      end
      held_address <= {stage_half, stage_beat[6:5], stage_pair};
    end

    // OPEN PAIR
    assign open_next = held_load[g] ? (stage_pair != 4'd15) : held_open[g];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_open[g] <= 1'b0;
      end else begin
        held_open[g] <= open_next & !frame_flush;
      end
    end

    // TAIL WRITES
    // An open pair at the end of a frame is written with the lower half only, because the
    // upper half belongs to a pair that never arrived and keeps the bank's value.
    assign full_tail = held_load[g] & (stage_pair == 4'd15);
    assign lower_tail = frame_flush & open_next;
    assign tail_write[g] = tail_pending[g] & grant;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail_pending[g] <= 1'b0;
        tail_lower[g] <= 1'b0;
      end else begin
        tail_pending[g] <= full_tail | lower_tail | (tail_pending[g] & !tail_write[g]);
        tail_lower[g] <= lower_tail | (tail_lower[g] & !tail_write[g]);
      end
    end

    // BANK WRITE PORTS
    assign bank_write[g] = tail_pending[g] | (stage_write & (stage_group == g));
    assign bank_write_lower[g] = tail_lower[g];
    assign bank_write_address[g] = tail_pending[g] ? held_address
                                 : {stage_half, stage_beat[6:5], stage_pair - 4'd1};

    for (genvar k = 0; k < 8; k++) begin : row
      assign bank_wdata[8 * g + k] = {tail_pending[g] ? 32'd0 : stage_data[32 * k +: 32], pairs[k]};
    end
  end

endmodule
