// Takes s_tile commands, holds the tile operation and loads voxel columns into a tile-buffer pair.
module tile_rx (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // s_tile port, ahead of the skid buffer
  input  logic port_valid,
  input  logic port_last,
  output logic port_ready,
  input  logic slice_ready,

  // beats from the skid buffer
  input  logic s_valid,
  output logic s_ready,
  input  logic [255:0] s_data,
  input  logic s_last,

  // ownership
  input  logic [1:0] pair_busy,
  output logic [1:0] tile_block,
  output logic tile_busy,

  // unload by tile_tx
  output logic unload_start,
  output logic unload_pair,
  input  logic unload_done,

  // tile-buffer writes
  output logic [3:0] tile_write,
  output logic [7:0] tile_address,
  output logic [255:0] tile_wdata,

  output logic frame_error
);

  localparam logic [1:0] OPERATION_LOAD = 2'd0;
  localparam logic [1:0] OPERATION_UNLOAD = 2'd1;

  logic       operation_valid;   // command taken, operation not ended
  logic       operation_active;  // the pair is owned
  logic       operation_unload;
  logic       operation_pair;
  logic       discard;           // beats up to the next tlast are dropped
  logic [8:0] column;            // column beats taken, 256 when the load is complete
  logic       command;
  logic       column_beat;
  logic       accept;
  logic       take_command;
  logic       known;             // command names a load or an unload
  logic       load_end;
  logic       operation_valid_next;
  logic       operation_active_next;
  logic       discard_next;
  logic       grant;

  // port admission
  logic       port_accept;
  logic       port_boundary;     // the next beat at the port is a command beat
  logic       boundary_next;
  logic       frame_open;        // a beat after the command beat is taken at once
  logic       ready_taken;       // port_ready after a beat at the port
  logic       ready_kept;        // port_ready after a cycle without one

  logic       stage_valid;
  logic       stage_last;
  logic       stage_pair;
  logic       stage_gclk;

  // PORT ADMISSION
  // The skid buffer alone would take up to two beats ahead of tile_rx, so beats wait at the port
  // instead: a command beat until tile_rx takes it in the next cycle, a later beat of the frame
  // until the operation owns its pair or the frame is being discarded.
  assign port_accept = port_valid & port_ready;
  assign boundary_next = port_accept ? port_last : port_boundary;
  assign frame_open = operation_active_next | discard_next;

  // port_ready repeats the slice's s_ready rule and adds the holds, so that s_tile_tready comes
  // from one flop. A change to the slice's rule must be made here too. Both outcomes of the port
  // handshake are worked out ahead, to keep the port inputs two gates from the flop.
  assign ready_taken = !(s_valid & !s_ready) & !port_last & frame_open;
  assign ready_kept = !(s_valid & !s_ready & !slice_ready)
                    & (port_boundary ? !(operation_valid_next | discard_next
                                         | (s_valid & (!s_ready | !slice_ready)))
                                     : frame_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_boundary <= 1'b1;
      port_ready <= 1'b0;
    end else begin
      port_boundary <= boundary_next;
      port_ready <= port_accept ? ready_taken : ready_kept;
    end
  end

  // INPUT HANDSHAKE
  assign command = !operation_valid & !discard;
  assign column_beat = operation_active & !operation_unload & (column != 9'd256) & !discard;
  assign s_ready = discard | command | column_beat;
  assign accept = s_valid & s_ready;
  assign take_command = accept & command;
  assign known = (s_data[1:0] == OPERATION_LOAD) | (s_data[1:0] == OPERATION_UNLOAD);

  // A command beat blocks its pair from the cycle it is taken, ahead of any set that could start.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      tile_block[p] = (operation_valid & (operation_pair == 1'(p)))
                    | (s_valid & command & known & (s_data[2] == 1'(p)));
    end
  end

  assign tile_busy = operation_valid;

  // OPERATION
  assign load_end = stage_valid & stage_last;

  // grant, once no set in flight uses the pair
  assign grant = operation_valid & !operation_active & !pair_busy[operation_pair];

  always_comb begin
    operation_valid_next = operation_valid;
    operation_active_next = operation_active | grant;
    discard_next = discard;

    // command beat
    if (take_command) begin
      // A load whose command carries tlast has no columns, so nothing is done.
      operation_valid_next = known & !(s_last & (s_data[1:0] == OPERATION_LOAD));
      discard_next = !s_last & (s_data[1:0] != OPERATION_LOAD);
    end

    // column beats
    if (accept & column_beat & (column == 9'd255)) begin
      discard_next = !s_last;
    end

    if (accept & discard & s_last) begin
      discard_next = 1'b0;
    end

    if (load_end | unload_done) begin
      operation_valid_next = 1'b0;
      operation_active_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation_valid <= 1'b0;
      operation_active <= 1'b0;
      discard <= 1'b0;
      frame_error <= 1'b0;
      unload_start <= 1'b0;
    end else begin
      operation_valid <= operation_valid_next;
      operation_active <= operation_active_next;
      discard <= discard_next;
      frame_error <= 1'b0;
      unload_start <= grant & operation_unload;

      if (take_command) begin
        frame_error <= !known | (s_last == (s_data[1:0] == OPERATION_LOAD));
      end

      if (accept & column_beat) begin
        frame_error <= s_last ^ (column == 9'd255);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_command) begin
      operation_unload <= (s_data[1:0] == OPERATION_UNLOAD);
      operation_pair <= s_data[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= 9'd0;
    end else if (take_command) begin
      column <= 9'd0;
    end else if (accept & column_beat) begin
      // An early tlast ends the load as if all columns had come.
      column <= s_last ? 9'd256 : column + 9'd1;
    end
  end

  assign unload_pair = operation_pair;

  // COLUMN STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= accept & column_beat;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      ((accept & column_beat) | !rst_n),
    .test_enable (scan_en),
    .gclk        (stage_gclk)
  );

  always_ff @(posedge stage_gclk) begin
    tile_wdata <= s_data;
    tile_address <= column[7:0];
    stage_last <= s_last | (column == 9'd255);
    stage_pair <= operation_pair;
  end

  assign tile_write = {{2{stage_valid & stage_pair}}, {2{stage_valid & !stage_pair}}};

endmodule
