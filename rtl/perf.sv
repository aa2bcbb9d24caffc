// Event and error counters, the two latency counters and the live status words.
module perf (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,

  // events
  input  logic set_done,
  input  logic [3:0] window_errors,
  input  logic step_error,
  input  logic view_frame_error,
  input  logic tile_frame_error,
  input  logic issue_first,
  input  logic switch_read,
  input  logic table_swap,

  // status
  input  logic status_busy,
  input  logic status_forward,
  input  logic status_pending,
  input  logic status_tile_busy,
  input  logic status_halted,
  output logic [255:0] status_live
);

  logic [15:0] viewsets;
  logic [15:0] error_window;
  logic [15:0] error_frame;
  logic [15:0] error_step;
  logic [7:0]  switch_max;
  logic [15:0] viewset_interval;

  logic [7:0]  switch_timer;     // cycles since the position's first issue
  logic        switch_armed;
  logic        switch_full;      // timer at its limit
  logic [15:0] viewset_timer;    // cycles since the last set's first issue
  logic        viewset_low_full; // low byte of the timer is 0xff
  logic        viewset_full;     // timer at its limit
  logic        viewset_seen;

  logic [16:0] window_sum;
  logic [16:0] frame_sum;
  logic [16:0] step_sum;

  // ERROR COUNTERS
  // A clear keeps the events of its own cycle, so none after it is lost.
  assign window_sum = {1'b0, error_window} + {13'd0, window_errors};
  assign frame_sum = {1'b0, error_frame} + {15'd0, view_frame_error} + {15'd0, tile_frame_error};
  assign step_sum = {1'b0, error_step} + {16'd0, step_error};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      viewsets <= 16'd0;
      error_window <= 16'd0;
      error_frame <= 16'd0;
      error_step <= 16'd0;
    end else if (clear) begin
      viewsets <= {15'd0, set_done};
      error_window <= {12'd0, window_errors};
      error_frame <= {14'd0, view_frame_error & tile_frame_error, view_frame_error ^ tile_frame_error};
      error_step <= {15'd0, step_error};
    end else begin
      viewsets <= viewsets + {15'd0, set_done};
      error_window <= window_sum[16] ? 16'hffff : window_sum[15:0];
      error_frame <= frame_sum[16] ? 16'hffff : frame_sum[15:0];
      error_step <= step_sum[16] ? 16'hffff : step_sum[15:0];
    end
  end

  // POSITION SWITCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_armed <= 1'b0;
      switch_timer <= 8'd0;
      switch_full <= 1'b0;
      switch_max <= 8'd0;
    end else begin
      if (issue_first) begin
        switch_armed <= 1'b1;
        switch_timer <= 8'd1;
        switch_full <= 1'b0;
      end else if (switch_read) begin
        switch_armed <= 1'b0;
      end else if (switch_armed & !switch_full) begin
        switch_timer <= switch_timer + 8'd1;
        switch_full <= (switch_timer == 8'hfe);
      end
      if (clear) begin
        switch_max <= 8'd0;
      end
      if (switch_read & switch_armed & (clear | (switch_timer > switch_max))) begin
        switch_max <= switch_timer;
      end
    end
  end

  // VIEW-SET INTERVAL
  // The timer counts in two bytes with a registered carry, to keep the increment short.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      viewset_seen <= 1'b0;
      viewset_timer <= 16'd0;
      viewset_low_full <= 1'b0;
      viewset_full <= 1'b0;
      viewset_interval <= 16'd0;
    end else begin
      if (table_swap) begin
        viewset_seen <= 1'b1;
        viewset_timer <= 16'd1;
        viewset_low_full <= 1'b0;
        viewset_full <= 1'b0;
      end else if (!viewset_full) begin
        viewset_timer[7:0] <= viewset_timer[7:0] + 8'd1;
        if (viewset_low_full) begin
          viewset_timer[15:8] <= viewset_timer[15:8] + 8'd1;
        end
        viewset_low_full <= (viewset_timer[7:0] == 8'hfe);
        viewset_full <= (viewset_timer == 16'hfffe);
      end
      if (clear) begin
        viewset_interval <= 16'd0;
      end
      if (table_swap & viewset_seen) begin
        viewset_interval <= viewset_timer;
      end
    end
  end

  // STATUS WORDS
  // Bit 0 of word 0 is filled in by the register slave.
  always_comb begin
    status_live = '0;
    status_live[1] = status_busy;
    status_live[2] = status_forward;
    status_live[3] = status_pending;
    status_live[4] = status_tile_busy;
    status_live[5] = status_halted;
    status_live[32 +: 16] = viewsets;
    status_live[64 +: 16] = error_window;
    status_live[96 +: 16] = error_frame;
    status_live[128 +: 16] = error_step;
    status_live[160 +: 8] = switch_max;
    status_live[192 +: 16] = viewset_interval;
  end

endmodule
