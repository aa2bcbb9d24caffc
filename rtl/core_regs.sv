// Core side of the register handshake: takes the control image and returns the status image.
module core_regs (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req,
  input  logic [31:0]  ctrl_image,
  input  logic         h_alive,
  output logic         ack,
  output logic         core_alive,
  output logic [255:0] status_image,

  output logic         enable,
  output logic         clear_pulse,
  input  logic         view_frame_error,
  input  logic         tile_frame_error,
  output logic         halted,
  input  logic [255:0] status_live
);

  logic req_sync;
  logic h_alive_sync;
  logic req_seen;
  logic take;
  logic image_held;   // an image has arrived since the handshake restarted
  logic clear_seen;
  logic halt_on_error;

  // SYNCHRONISERS
  sync_bit u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  sync_bit u_h_alive_sync (
    .clk (clk),
    .d   (h_alive),
    .q   (h_alive_sync)
  );

  // HANDSHAKE
  assign take = core_alive & (req_sync != req_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= h_alive_sync;
    end
  end

  // ack is cleared by core_alive rather than rst_n so that it falls one cycle after it.
  // The hclk side then sees core_alive low first and never takes the falling ack for an
  // acknowledge.
  always_ff @(posedge clk) begin
    if (!core_alive) begin
      ack <= 1'b0;
      req_seen <= req_sync;
    end else if (take) begin
      ack <= req_sync;
      req_seen <= req_sync;
    end
  end

  // CONTROL
  // The first image after a restart only sets the clear reference. The hclk side holds
  // back pending clears until the second transfer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      clear_seen <= 1'b0;
      image_held <= 1'b0;
      clear_pulse <= 1'b0;
    end else begin
      if (take) begin
        enable <= ctrl_image[0];
        clear_seen <= ctrl_image[1];
      end
      image_held <= core_alive & (image_held | take);
      clear_pulse <= take & image_held & (ctrl_image[1] ^ clear_seen);
    end
  end

  // HALT ON FRAME ERROR
  // A frame error is judged by the copy held before the cycle, and a clear keeps the
  // errors of its own cycle, as the error counters do.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halt_on_error <= 1'b0;
    end else if (take) begin
      halt_on_error <= ctrl_image[3];
    end
  end

  // The halt needs no reset of its own: rst_n clears halt_on_error at its first edge and the
  // halt at the next.
  always_ff @(posedge clk) begin
    halted <= halt_on_error & (view_frame_error | tile_frame_error | (halted & !clear_pulse));
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (take) begin
      status_image <= status_live;
    end
  end

endmodule
