read_db $::env(BUILD_DIR)/5_scan.odb
source $::env(FLOW_DIR)/setup.tcl
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
# The macros are fixed, so the placer only spreads the standard cells, timing-driven.
global_placement -timing_driven -routability_driven -density 0.60
source $::env(FLOW_DIR)/spares.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/6_gplace.odb
