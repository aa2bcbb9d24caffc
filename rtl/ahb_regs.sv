// AHB-Lite register slave on hclk and its side of the register handshake with the core.
module ahb_regs
  import coffeeberry_pkg::*;
(
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  output logic         req,
  output logic [31:0]  ctrl_image,
  output logic         h_alive,
  input  logic         ack,
  input  logic         core_alive,
  input  logic [255:0] status_image
);

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CTRL = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;
  localparam logic [9:0] WORD_LAST = 10'd9;   // reserved status word 7
  localparam logic [31:0] ID_VALUE = {8'h43, 8'h42, 8'h11, 8'(LANES)};

  logic        ack_sync;
  logic        core_alive_sync;
  logic        take;
  logic        ctrl_write;      // data phase of a CTRL write
  logic        enable;
  logic        enable_next;
  logic        halt_on_error;
  logic        halt_next;
  logic        halt_held;
  logic        clear_pending;
  logic        clear_send;
  logic        clear_toggle;
  logic        busy;            // a transfer has been started since the core came up
  logic        fresh;
  logic        start;
  logic [1:0]  ctrl_held;
  logic        acknowledged;
  logic [31:0] status_copy [8];
  logic [2:0]  status_slot;
  logic [31:0] read_word;

  // SYNCHRONISERS
  sync_bit u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  sync_bit u_core_alive_sync (
    .clk (hclk),
    .d   (core_alive),
    .q   (core_alive_sync)
  );

  // ADDRESS PHASE
  assign take = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_write <= 1'b0;
    end else begin
      ctrl_write <= take & ahb_hwrite & (ahb_haddr[11:2] == WORD_CTRL);
    end
  end

  // REGISTER FILE
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      enable <= 1'b0;
      clear_pending <= 1'b0;
      clear_toggle <= 1'b0;
    end else begin
      if (ctrl_write) begin
        enable <= ahb_hwdata[0];
      end
      clear_pending <= (ctrl_write & ahb_hwdata[1]) | (clear_pending & ~clear_send);
      clear_toggle <= clear_toggle ^ clear_send;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      halt_on_error <= 1'b0;
    end else if (ctrl_write) begin
      halt_on_error <= ahb_hwdata[3];
    end
  end

  // READ DATA
  // A read in the data phase of a CTRL write returns the value being written.
  assign enable_next = ctrl_write ? ahb_hwdata[0] : enable;
  assign halt_next = ctrl_write ? ahb_hwdata[3] : halt_on_error;
  assign status_slot = 3'(ahb_haddr[5:2] - 4'd2);

  always_comb begin
    read_word = 32'd0;
    if (ahb_haddr[11:2] == WORD_ID) begin
      read_word = ID_VALUE;
    end else if (ahb_haddr[11:2] == WORD_CTRL) begin
      read_word = {28'd0, halt_next, 2'd0, enable_next};
    end else if (ahb_haddr[11:2] == WORD_STATUS) begin
      read_word = {status_copy[0][31:1], fresh};
    end else if (ahb_haddr[11:2] <= WORD_LAST) begin
      read_word = status_copy[status_slot];
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (take & ~ahb_hwrite) begin
      ahb_hrdata <= read_word;
    end
  end

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // HANDSHAKE
  assign start = core_alive_sync & (ack_sync == req);
  assign acknowledged = start & busy;

  // The core takes its first image after a restart as the clear reference, so pending
  // clears wait for the second transfer. Clears written before a transfer starts reach
  // the core as one.
  assign clear_send = acknowledged & clear_pending;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      h_alive <= 1'b0;
    end else begin
      h_alive <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      req <= 1'b0;
      busy <= 1'b0;
      fresh <= 1'b0;
    end else if (!core_alive_sync) begin
      req <= 1'b0;
      busy <= 1'b0;
      fresh <= 1'b0;
    end else if (start) begin
      req <= ~req;
      busy <= 1'b1;
      fresh <= busy;
    end
  end

  // The image is held through a fabric reset, so a req edge caused by the reset
  // never meets a changing image in the core.
  always_ff @(posedge hclk) begin
    if (hresetn & start) begin
      ctrl_held <= {clear_toggle ^ clear_send, enable};
    end
  end

  always_ff @(posedge hclk) begin
    if (hresetn & start) begin
      halt_held <= halt_on_error;
    end
  end

  assign ctrl_image = {28'd0, halt_held, 1'b0, ctrl_held};

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      for (int k = 0; k < 8; k++) begin
        status_copy[k] <= 32'd0;
      end
    end else if (acknowledged) begin
      for (int k = 0; k < 8; k++) begin
        status_copy[k] <= status_image[32*k +: 32];
      end
    end
  end

endmodule
