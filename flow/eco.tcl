set both_corners 1
read_db $::env(BUILD_DIR)/12_balance.odb
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/12_balance.spef
read_spef $build/12_balance.spef
puts "routed, before the ECO"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 40 -format end > $build/eco_before_ends.txt
report_checks -path_delay min -group_path_count 40 -format end > $build/eco_before_hold_ends.txt

# REPAIR ON THE ROUTED BLOCK
# Only the changed nets are routed again. The margins cover the difference between this
# extraction and sign-off's.
# Sign-off's extraction read up to 388 ps of slew on nets that this one put under the 320 ps
# limit, so slew is repaired with a margin of a quarter. The case analysis on scan_en is lifted
# for that repair alone, since its buffer tree is otherwise left out as a constant net.
global_route -start_incremental
# Macros whose clock buffer the flavor balance could not slow enough take a smaller buffer
# (flow/clock_balance.tcl), with the balance's lead window.
source $::env(FLOW_DIR)/clock_balance.tcl
balance_macro_buffers {1.0 14.0}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5
source $::env(FLOW_DIR)/port_buffers.tcl
restore_port_buffers $build/port_buffers.txt
# Hold repair pads only the ends that miss 8 ps (ECO_HOLD_ARGS, with the router's own
# settings). Left to itself it also pads ends that meet the margin: on the balanced base it added 1,277 buffers, mostly on port inputs and geometry's
# table, where 5 ends missed 5 ps. The 8 ps cover sign-off's extraction, which read hold 2 ps
# under this one, and the chip's flat timing, which may read hold inside the block a few
# picoseconds worse than the block alone.
repair_timing -hold -hold_margin 8 {*}$::env(ECO_HOLD_ARGS)
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $build/eco_drc.rpt -verbose 1 {*}$::env(DETAILED_ROUTE_ARGS)
source $::env(POST_DETAIL_ROUTE_TCL)
puts "router violations after the route: $::router_violations"

write_db $build/12_eco.odb
