// Takes s_tile commands, holds the tile operation and loads voxel columns into a tile-buffer pair.
module tile_rx (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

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

  logic       stage_valid;
  logic       stage_last;
  logic       stage_pair;
  logic       stage_gclk;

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation_valid <= 1'b0;
      operation_active <= 1'b0;
      discard <= 1'b0;
      frame_error <= 1'b0;
      unload_start <= 1'b0;
    end else begin
      frame_error <= 1'b0;
      unload_start <= 1'b0;

      // command beat
      if (take_command) begin
        // A load whose command carries tlast has no columns, so nothing is done.
        operation_valid <= known & !(s_last & (s_data[1:0] == OPERATION_LOAD));
        discard <= !s_last & (s_data[1:0] != OPERATION_LOAD);
        frame_error <= !known | (s_last == (s_data[1:0] == OPERATION_LOAD));
      end

      // column beats
      if (accept & column_beat) begin
        if (column == 9'd255) begin
          discard <= !s_last;
          frame_error <= !s_last;
        end else if (s_last) begin
          frame_error <= 1'b1;
        end
      end

      if (accept & discard & s_last) begin
        discard <= 1'b0;
      end

      // grant, once no set in flight uses the pair
      if (operation_valid & !operation_active & !pair_busy[operation_pair]) begin
        operation_active <= 1'b1;
        unload_start <= operation_unload;
      end

      if (load_end | unload_done) begin
        operation_valid <= 1'b0;
        operation_active <= 1'b0;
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
