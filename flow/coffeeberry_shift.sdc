# CLOCKS
# The tester shifts both domains at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Every scan flop takes SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have only a typical view, so they take twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# PORT DRIVERS AND LOADS
# A mid-size kit buffer drives every input and about 20 um of M4/M5 wire loads every output.
# The block's timing views leave the driver out, since the chip's own netlist gives it.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# VIEW STREAMS (NORTH)
set view_in [get_ports {s_view_tdata* s_view_tvalid s_view_tlast m_view_tready}]
set view_out [get_ports {s_view_tready m_view_tdata* m_view_tvalid m_view_tlast}]
set_input_delay {*}$core -max 330 $view_in
set_input_delay {*}$core -min 0 $view_in
set_output_delay {*}$core -max 330 $view_out
set_output_delay {*}$core -min 0 $view_out

# TILE STREAMS (EAST)
set tile_in [get_ports {s_tile_tdata* s_tile_tvalid s_tile_tlast m_tile_tready}]
set tile_out [get_ports {s_tile_tready m_tile_tdata* m_tile_tvalid m_tile_tlast}]
set_input_delay {*}$core -max 270 $tile_in
set_input_delay {*}$core -min 0 $tile_in
set_output_delay {*}$core -max 270 $tile_out
set_output_delay {*}$core -min 0 $tile_out

# AHB-LITE (SOUTH)
# hresetn is released synchronously to hclk and is timed as an AHB input.
set ahb_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready hresetn}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric -max 900 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 900 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# SCAN PORTS
# Chains 0 to 14 hold clk registers and chain 15 the hclk registers. The tester's pads and the
# chip's wiring take 3 ns of the 10 ns shift period each way.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 3000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 3000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# CROSSINGS
# The register image crosses both ways by a toggle handshake with the data held stable, so
# only the delay into the synchronisers and the held words is bounded, to one clk period.
set_max_delay 666 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 666 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# ASYNCHRONOUS RESET
# rst_n is asserted asynchronously and released through reset_sync, so it only needs a bound.
set_max_delay 666 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
