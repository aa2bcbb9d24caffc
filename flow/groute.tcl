read_db $::env(BUILD_DIR)/8_place.odb
source $::env(FLOW_DIR)/setup.tcl
read_sdc $::env(SDC_FILE)

# GLOBAL ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/groute_congestion.rpt -allow_congestion

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $build/groute_ends.txt

# VERTICAL DEMAND
# Guide length on the vertical signal layers in columns of 1% of the core width, to choose
# the HBM corridors where the block needs least.
set block [ord::get_db_block]
set core [$block getCoreArea]
set columns 100
set width [expr {double([$core dx]) / $columns}]
set demand [lrepeat $columns 0.0]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni {M3 M5 M7}} continue
    set box [$guide getBox]
    set first [expr {max(0, int(([$box xMin] - [$core xMin]) / $width))}]
    set last [expr {min($columns - 1, int(([$box xMax] - 1 - [$core xMin]) / $width))}]
    set length [expr {[$box dy] / double($columns) / ($last - $first + 1)}]
    for {set column $first} {$column <= $last} {incr column} {
      lset demand $column [expr {[lindex $demand $column] + $length}]
    }
  }
}
set profile [open $build/vertical_demand.txt w]
for {set column 0} {$column < $columns} {incr column} {
  puts $profile [format "%.2f %.0f" [expr {$column / double($columns)}] [lindex $demand $column]]
}
close $profile

write_db $build/9_groute.odb
