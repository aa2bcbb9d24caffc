# One corner: the balance reads early and late arrivals at SS (flow/clock_balance.tcl).
read_db $::env(BUILD_DIR)/11_route.odb
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/11_route.spef
read_spef $build/11_route.spef

# CLOCK BALANCE
# The windows narrow from 84 to 70 ps, each starting where the last ended; the last leaves
# about 10 ps under the spread of release 1.0's base (79.6 ps), for the ECO stage's changes and
# sign-off's own extraction. A single window of 74 ps, swap by swap, stopped at 86.0 ps on the
# base. The lead window keeps each macro clock pin 1 to 14 ps ahead of its registers, inside
# release 1.0's range of 1.2 ps after to 16.2 ps before.
source $::env(FLOW_DIR)/clock_balance.tcl
balance_clock clk {84 78 74 70} {1.0 14.0}

# hclk has no window balance, and its routed mean moves with the placement of the AHB-Lite
# slave (179.9 to 191.0 ps at SS in the clock report over the last five layouts). The layout
# timer reads that mean about 4 ps later than the clock report on the same block (a trial on
# the base of commit 4447ba9 with the cut-frame mend: 179.0 against 175.0 ps), so the stage
# aims 4 ps over the band's 181 ps. clk keeps the mean that its window balance leaves, which
# stayed inside its band in every layout.
balance_mean hclk 185.0

write_db $build/12_balance.odb
