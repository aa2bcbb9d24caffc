// Shifts a random pattern through every scan chain of the final netlist.
`timescale 1ns / 1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CYCLES = 2400;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [255:0] s_view_tdata = '0;
  logic s_view_tready;
  logic [255:0] m_view_tdata;
  logic m_view_tvalid;
  logic m_view_tlast;
  logic [255:0] s_tile_tdata = '0;
  logic s_tile_tready;
  logic [255:0] m_tile_tdata;
  logic m_tile_tvalid;
  logic m_tile_tlast;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  coffeeberry dut (
    .clk(clk), .rst_n(1'b1), .hclk(hclk), .hresetn(1'b1),
    .s_view_tdata(s_view_tdata), .s_view_tvalid(1'b0), .s_view_tready(s_view_tready), .s_view_tlast(1'b0),
    .m_view_tdata(m_view_tdata), .m_view_tvalid(m_view_tvalid), .m_view_tready(1'b0), .m_view_tlast(m_view_tlast),
    .s_tile_tdata(s_tile_tdata), .s_tile_tvalid(1'b0), .s_tile_tready(s_tile_tready), .s_tile_tlast(1'b0),
    .m_tile_tdata(m_tile_tdata), .m_tile_tvalid(m_tile_tvalid), .m_tile_tready(1'b0), .m_tile_tlast(m_tile_tlast),
    .ahb_hsel(1'b0), .ahb_haddr(12'd0), .ahb_htrans(2'd0), .ahb_hwrite(1'b0), .ahb_hsize(3'd2), .ahb_hburst(3'd0),
    .ahb_hprot(4'd0), .ahb_hmastlock(1'b0), .ahb_hwdata(32'd0), .ahb_hready(1'b1), .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata), .ahb_hresp(ahb_hresp),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Both domains shift together at the shift mode's 10 ns.
  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int length [CHAINS];
  int stuck;

  // SHIFT
  // +stuck=N holds scan_in[N] at 0, as a chain cut at its input would, which must fail.
  initial begin
    int seed;
    int failures;
    seed = 7;
    stuck = -1;
    void'($value$plusargs("stuck=%d", stuck));
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), length[chain]));
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      sent[cycle] = CHAINS'($urandom(seed + cycle));
    end
    @(negedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = sent[cycle];
      if (stuck >= 0) begin
        scan_in[stuck] = 1'b0;
      end
      @(posedge clk);
      #1;
      seen[cycle] = scan_out;
      @(negedge clk);
    end

    // COMPARE
    // A chain of L flops returns the bit sent L cycles earlier, inverted when L is odd.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      logic flip;
      errors = 0;
      flip = length[chain][0];
      if (length[chain] < 1 || length[chain] >= CYCLES) begin
        $display("chain %0d: no length given", chain);
        failures++;
        continue;
      end
      for (int cycle = length[chain]; cycle < CYCLES; cycle++) begin
        if (seen[cycle - 1][chain] !== (sent[cycle - length[chain]][chain] ^ flip)) begin
          errors++;
        end
      end
      $display("chain %0d: %0d flops, %0d mismatches", chain, length[chain], errors);
      if (errors != 0) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN CHECK PASS");
    end else begin
      $display("SCAN CHECK FAIL: %0d chains", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
