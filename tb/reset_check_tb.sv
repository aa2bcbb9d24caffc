// Four-state check that no control output of the slice is unknown after reset.
`timescale 1ns / 1ps
module reset_check_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [255:0] s_view_tdata = '0;
  logic s_view_tvalid = 1'b0;
  logic s_view_tready;
  logic s_view_tlast = 1'b0;
  logic [255:0] m_view_tdata;
  logic m_view_tvalid;
  logic m_view_tready = 1'b1;
  logic m_view_tlast;
  logic [255:0] s_tile_tdata = '0;
  logic s_tile_tvalid = 1'b0;
  logic s_tile_tready;
  logic s_tile_tlast = 1'b0;
  logic [255:0] m_tile_tdata;
  logic m_tile_tvalid;
  logic m_tile_tready = 1'b1;
  logic m_tile_tlast;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic ahb_hmastlock = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  coffeeberry dut (.*);

  always #0.333 clk = ~clk;
  always #1.0 hclk = ~hclk;

  // CONTROL OUTPUTS
  // tlast is qualified by tvalid, as AXI4-Stream allows any value while tvalid is low.
  logic [7:0] control;
  assign control = {s_view_tready, m_view_tvalid, m_view_tvalid & m_view_tlast, s_tile_tready, m_tile_tvalid,
                    m_tile_tvalid & m_tile_tlast, ahb_hreadyout, ahb_hresp};

  int unknown_cycles = 0;
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (checking && $isunknown(control)) begin
      unknown_cycles++;
      if (unknown_cycles <= 5) begin
        $display("unknown control output at %0t: %b", $time, control);
      end
    end
  end

  // RESET SEQUENCE
  // +no_reset never asserts rst_n, which must fail.
  initial begin
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
    end
    repeat (16) @(posedge hclk);
    hresetn = 1'b1;
    rst_n = 1'b1;
    repeat (8) @(posedge hclk);
    checking = 1'b1;
    repeat (400) @(posedge clk);
    if (unknown_cycles != 0) begin
      $display("RESET CHECK FAIL: %0d cycles with an unknown control output", unknown_cycles);
      $error("unknown control output after reset");
    end else begin
      $display("RESET CHECK PASS");
    end
    $finish;
  end

endmodule
