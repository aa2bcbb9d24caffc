// Coffeeberry projector slice: streams, registers, control, datapath and memories.
module coffeeberry
  import coffeeberry_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic [255:0] s_view_tdata,
  input  logic         s_view_tvalid,
  input  logic         s_view_tlast,
  output logic         s_view_tready,

  output logic [255:0] m_view_tdata,
  output logic         m_view_tvalid,
  output logic         m_view_tlast,
  input  logic         m_view_tready,

  input  logic [255:0] s_tile_tdata,
  input  logic         s_tile_tvalid,
  input  logic         s_tile_tlast,
  output logic         s_tile_tready,

  output logic [255:0] m_tile_tdata,
  output logic         m_tile_tvalid,
  output logic         m_tile_tlast,
  input  logic         m_tile_tready,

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

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic core_rst_n;

  // register handshake
  logic         handshake_req;
  logic         handshake_ack;
  logic [31:0]  ctrl_image;
  logic         h_alive;
  logic         core_alive;
  logic [255:0] status_image;
  logic [255:0] status_live;
  logic         enable;
  logic         clear_pulse;
  logic         halted;

  // streams between skid buffers and units
  logic         view_slice_ready;
  logic         view_in_valid;
  logic         view_in_ready;
  logic [256:0] view_in_data;
  logic         view_out_valid;
  logic         view_out_ready;
  logic [255:0] view_out_data;
  logic         view_out_last;
  logic         tile_slice_ready;
  logic         tile_in_valid;
  logic         tile_in_ready;
  logic [256:0] tile_in_data;
  logic         tile_out_valid;
  logic         tile_out_ready;
  logic [255:0] tile_out_data;
  logic         tile_out_last;

  // view_rx and sequencer
  logic         frame_start;
  logic         frame_forward;
  logic [1:0]   frame_passes_log2;
  logic         frame_work_pair;
  logic         frame_half;
  logic         sample_claim;
  logic         frame_done;
  logic         shadow_busy;
  logic [1:0]   half_free;
  logic         view_frame_error;

  // view_tx jobs
  logic         drain_start;
  logic         drain_clear;
  logic         drain_half;
  logic         drain_done;

  // tile ownership
  logic [1:0]   tile_block;
  logic [1:0]   pair_busy;
  logic         tile_busy;
  logic         unload_start;
  logic         unload_pair;
  logic         unload_done;
  logic         tile_frame_error;

  // issue bus
  logic             table_swap;
  logic             issue_valid;
  op_kind_t         issue_kind;
  logic             issue_forward;
  logic             issue_half;
  logic [1:0]       issue_position;
  logic [7:0]       issue_column;
  logic [LANES-1:0] issue_lane_mask;
  logic             issue_read_pair;
  logic             issue_write_pair;
  logic             issue_first;
  logic             issue_last;

  // datapath
  logic         header_write;
  logic [2:0]   header_beat;
  logic [255:0] header_data;
  logic [3:0]   window_errors;
  logic         step_error;
  logic         switch_read;
  logic         set_done;
  logic         status_busy;
  logic         status_forward;
  logic         status_pending;

  // row-bank ports
  logic         dp_bank_read;
  logic [6:0]   dp_bank_read_address;
  logic         dp_bank_write;
  logic [6:0]   dp_bank_write_address;
  logic [63:0]  dp_bank_wdata [16];
  logic [1:0]   rx_bank_write;
  logic [1:0]   rx_bank_write_lower;
  logic [6:0]   rx_bank_write_address [2];
  logic [63:0]  rx_bank_wdata [16];
  logic         tx_bank_read;
  logic [1:0]   tx_bank_read_group;
  logic [6:0]   tx_bank_read_address;
  logic         tx_bank_write;
  logic [6:0]   tx_bank_write_address;
  logic [63:0]  bank_rdata [16];

  // tile-buffer ports
  logic [3:0]   dp_tile_request;
  logic [3:0]   dp_tile_write;
  logic [7:0]   dp_tile_address [4];
  logic [127:0] dp_tile_wdata [4];
  logic [3:0]   rx_tile_write;
  logic [7:0]   rx_tile_address;
  logic [255:0] rx_tile_wdata;
  logic [3:0]   tx_tile_read;
  logic [7:0]   tx_tile_address;
  logic [127:0] tile_rdata [4];

  // The layout flow stitches the chains and drives these.
  assign scan_out = 16'd0;

  // RESET AND REGISTERS
  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .req           (handshake_req),
    .ctrl_image    (ctrl_image),
    .h_alive       (h_alive),
    .ack           (handshake_ack),
    .core_alive    (core_alive),
    .status_image  (status_image)
  );

  core_regs u_core_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .req              (handshake_req),
    .ctrl_image       (ctrl_image),
    .h_alive          (h_alive),
    .ack              (handshake_ack),
    .core_alive       (core_alive),
    .status_image     (status_image),
    .enable           (enable),
    .clear_pulse      (clear_pulse),
    .view_frame_error (view_frame_error),
    .tile_frame_error (tile_frame_error),
    .halted           (halted),
    .status_live      (status_live)
  );

  // STREAM PORTS
  // view_rx and tile_rx drive their port's tready, so that they can hold a beat at the port.
  skid_buffer #(.WIDTH(257)) u_view_in (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .s_valid (s_view_tvalid & s_view_tready),
    .s_ready (view_slice_ready),
    .s_data  ({s_view_tlast, s_view_tdata}),
    .m_valid (view_in_valid),
    .m_ready (view_in_ready),
    .m_data  (view_in_data)
  );

  skid_buffer #(.WIDTH(257)) u_view_out (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .s_valid (view_out_valid),
    .s_ready (view_out_ready),
    .s_data  ({view_out_last, view_out_data}),
    .m_valid (m_view_tvalid),
    .m_ready (m_view_tready),
    .m_data  ({m_view_tlast, m_view_tdata})
  );

  skid_buffer #(.WIDTH(257)) u_tile_in (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .s_valid (s_tile_tvalid & s_tile_tready),
    .s_ready (tile_slice_ready),
    .s_data  ({s_tile_tlast, s_tile_tdata}),
    .m_valid (tile_in_valid),
    .m_ready (tile_in_ready),
    .m_data  (tile_in_data)
  );

  skid_buffer #(.WIDTH(257)) u_tile_out (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .s_valid (tile_out_valid),
    .s_ready (tile_out_ready),
    .s_data  ({tile_out_last, tile_out_data}),
    .m_valid (m_tile_tvalid),
    .m_ready (m_tile_tready),
    .m_data  ({m_tile_tlast, m_tile_tdata})
  );

  // CONTROL
  view_rx u_view_rx (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .port_valid         (s_view_tvalid),
    .port_last          (s_view_tlast),
    .port_ready         (s_view_tready),
    .slice_ready        (view_slice_ready),
    .s_valid            (view_in_valid),
    .s_ready            (view_in_ready),
    .s_data             (view_in_data[255:0]),
    .s_last             (view_in_data[256]),
    .shadow_busy        (shadow_busy),
    .table_swap         (table_swap),
    .half_free          (half_free),
    .frame_start        (frame_start),
    .frame_forward      (frame_forward),
    .frame_passes_log2  (frame_passes_log2),
    .frame_work_pair    (frame_work_pair),
    .frame_half         (frame_half),
    .sample_claim       (sample_claim),
    .frame_done         (frame_done),
    .header_write       (header_write),
    .header_beat        (header_beat),
    .header_data        (header_data),
    .bank_write_busy    (dp_bank_write | tx_bank_write),
    .bank_write         (rx_bank_write),
    .bank_write_lower   (rx_bank_write_lower),
    .bank_write_address (rx_bank_write_address),
    .bank_wdata         (rx_bank_wdata),
    .frame_error        (view_frame_error)
  );

  sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .enable            (enable & !halted),
    .frame_start       (frame_start),
    .frame_forward     (frame_forward),
    .frame_passes_log2 (frame_passes_log2),
    .frame_work_pair   (frame_work_pair),
    .frame_half        (frame_half),
    .sample_claim      (sample_claim),
    .frame_done        (frame_done),
    .shadow_busy       (shadow_busy),
    .half_free         (half_free),
    .drain_start       (drain_start),
    .drain_clear       (drain_clear),
    .drain_half        (drain_half),
    .drain_done        (drain_done),
    .tile_block        (tile_block),
    .pair_busy         (pair_busy),
    .table_swap        (table_swap),
    .issue_valid       (issue_valid),
    .issue_kind        (issue_kind),
    .issue_forward     (issue_forward),
    .issue_half        (issue_half),
    .issue_position    (issue_position),
    .issue_column      (issue_column),
    .issue_lane_mask   (issue_lane_mask),
    .issue_read_pair   (issue_read_pair),
    .issue_write_pair  (issue_write_pair),
    .issue_first       (issue_first),
    .issue_last        (issue_last),
    .set_done          (set_done),
    .status_busy       (status_busy),
    .status_forward    (status_forward),
    .status_pending    (status_pending)
  );

  view_tx u_view_tx (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .job_start          (drain_start),
    .job_clear          (drain_clear),
    .job_half           (drain_half),
    .job_done           (drain_done),
    .bank_read_busy     (dp_bank_read),
    .bank_write_busy    (dp_bank_write),
    .bank_read          (tx_bank_read),
    .bank_read_group    (tx_bank_read_group),
    .bank_read_address  (tx_bank_read_address),
    .bank_write         (tx_bank_write),
    .bank_write_address (tx_bank_write_address),
    .bank_rdata         (bank_rdata),
    .m_valid            (view_out_valid),
    .m_ready            (view_out_ready),
    .m_data             (view_out_data),
    .m_last             (view_out_last)
  );

  tile_rx u_tile_rx (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .port_valid   (s_tile_tvalid),
    .port_last    (s_tile_tlast),
    .port_ready   (s_tile_tready),
    .slice_ready  (tile_slice_ready),
    .s_valid      (tile_in_valid),
    .s_ready      (tile_in_ready),
    .s_data       (tile_in_data[255:0]),
    .s_last       (tile_in_data[256]),
    .pair_busy    (pair_busy),
    .tile_block   (tile_block),
    .tile_busy    (tile_busy),
    .unload_start (unload_start),
    .unload_pair  (unload_pair),
    .unload_done  (unload_done),
    .tile_write   (rx_tile_write),
    .tile_address (rx_tile_address),
    .tile_wdata   (rx_tile_wdata),
    .frame_error  (tile_frame_error)
  );

  tile_tx u_tile_tx (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (unload_start),
    .pair         (unload_pair),
    .done         (unload_done),
    .tile_read    (tx_tile_read),
    .tile_address (tx_tile_address),
    .tile_rdata   (tile_rdata),
    .m_valid      (tile_out_valid),
    .m_ready      (tile_out_ready),
    .m_data       (tile_out_data),
    .m_last       (tile_out_last)
  );

  perf u_perf (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .clear            (clear_pulse),
    .set_done         (set_done),
    .window_errors    (window_errors),
    .step_error       (step_error),
    .view_frame_error (view_frame_error),
    .tile_frame_error (tile_frame_error),
    .issue_first      (issue_first),
    .switch_read      (switch_read),
    .table_swap       (table_swap),
    .status_busy      (status_busy),
    .status_forward   (status_forward),
    .status_pending   (status_pending),
    .status_tile_busy (tile_busy),
    .status_halted    (halted),
    .status_live      (status_live)
  );

  // DATAPATH
  datapath u_datapath (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .header_write       (header_write),
    .header_beat        (header_beat),
    .header_data        (header_data),
    .table_swap         (table_swap),
    .issue_valid        (issue_valid),
    .issue_kind         (issue_kind),
    .issue_forward      (issue_forward),
    .issue_half         (issue_half),
    .issue_position     (issue_position),
    .issue_column       (issue_column),
    .issue_lane_mask    (issue_lane_mask),
    .issue_read_pair    (issue_read_pair),
    .issue_write_pair   (issue_write_pair),
    .issue_first        (issue_first),
    .issue_last         (issue_last),
    .tile_request       (dp_tile_request),
    .tile_write         (dp_tile_write),
    .tile_address       (dp_tile_address),
    .tile_wdata         (dp_tile_wdata),
    .tile_rdata         (tile_rdata),
    .bank_read          (dp_bank_read),
    .bank_read_address  (dp_bank_read_address),
    .bank_rdata         (bank_rdata),
    .bank_write         (dp_bank_write),
    .bank_write_address (dp_bank_write_address),
    .bank_wdata         (dp_bank_wdata),
    .window_errors      (window_errors),
    .step_error         (step_error),
    .switch_read        (switch_read),
    .set_done           (set_done),
    .busy               ()
  );

  // ROW BANKS
  // The datapath is served first, then view_tx, then view_rx; the units hold their own
  // request while a higher one has the port.
  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic        read_enable;
    logic [6:0]  read_address;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic        write_lower;

    always_comb begin
      read_enable = dp_bank_read | (tx_bank_read & (tx_bank_read_group == 2'(b / 4)));
      read_address = dp_bank_read ? dp_bank_read_address : tx_bank_read_address;
      write_enable = dp_bank_write | tx_bank_write | rx_bank_write[b / 8];
      write_lower = 1'b0;
      if (dp_bank_write) begin
        write_address = dp_bank_write_address;
        write_data = dp_bank_wdata[b];
      end else if (tx_bank_write) begin
        write_address = tx_bank_write_address;
        write_data = 64'd0;
      end else begin
        write_address = rx_bank_write_address[b / 8];
        write_data = rx_bank_wdata[b];
        write_lower = rx_bank_write_lower[b / 8];
      end
    end

    row_bank u_row_bank (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .ren        (read_enable),
      .raddr      (read_address),
      .rdata      (bank_rdata[b]),
      .wen        (write_enable),
      .waddr      (write_address),
      .wdata      (write_data),
      .lower_only (write_lower)
    );
  end

  // TILE BUFFERS
  // The sequencer never lets two units address one pair, so the order below is only a mux.
  for (genvar t = 0; t < 4; t++) begin : tile
    logic         request;
    logic         write;
    logic [7:0]   address;
    logic [127:0] write_data;

    always_comb begin
      request = dp_tile_request[t] | rx_tile_write[t] | tx_tile_read[t];
      if (dp_tile_request[t]) begin
        write = dp_tile_write[t];
        address = dp_tile_address[t];
        write_data = dp_tile_wdata[t];
      end else begin
        write = rx_tile_write[t];
        address = rx_tile_write[t] ? rx_tile_address : tx_tile_address;
        write_data = rx_tile_wdata[128 * (t % 2) +: 128];
      end
    end

    tile_buffer u_tile_buffer (
      .clk     (clk),
      .rst_n   (core_rst_n),
      .request (request),
      .write   (write),
      .address (address),
      .wdata   (write_data),
      .rdata   (tile_rdata[t])
    );
  end

endmodule
