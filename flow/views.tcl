read_db $::env(BUILD_DIR)/13_finish.odb
set build $::env(BUILD_DIR)
set final $::env(FINAL_DIR)

# ONE CORNER
# Each corner's view is written in a session of its own, so that the fast view cannot take
# the slow corner's delays.
set corner $::env(VIEW_CORNER)
set libs [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(LIB_FILES)}]
foreach lib [concat $libs $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
set ::clock_tree_built 1
set ::timing_views 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build/13_finish.spef
report_worst_slack -max
report_worst_slack -min

# VIEWS
write_timing_model -library_name $::env(DESIGN_TOP)_$corner $final/$::env(DESIGN_TOP)_$corner.lib
if {$corner eq "slow"} {
  # The M7 corridors are routing blockages for the block alone. The top's HBM buses run in
  # them, so the abstract leaves them open: no block shape lies there.
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $final/$::env(DESIGN_TOP).lef
  write_sdc $final/$::env(DESIGN_TOP).sdc
  file copy -force $build/13_finish.spef $final/$::env(DESIGN_TOP).spef
}
