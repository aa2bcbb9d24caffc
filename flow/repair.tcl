read_db $::env(BUILD_DIR)/7_stitch.odb
source $::env(FLOW_DIR)/setup.tcl
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports
source $::env(FLOW_DIR)/port_buffers.tcl
write_port_buffer_list $build/port_buffers.txt

# ELECTRICAL AND TIMING REPAIR
repair_design
repair_timing -setup
restore_port_buffers $build/port_buffers.txt
# Setup repair takes out buffers, so slew and load are repaired once more behind it.
repair_design

# LEGALISE
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $build/place_ends.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout} > $build/place_paths.txt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout

# The ten worst ends over all groups, with the cells on each path.
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} { incr depth }
  }
  lappend worst [list [get_property $path slack] $depth [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
set report [open $build/place_worst.txt w]
puts $report [format "%9s %6s  %s" slack cells "start -> end"]
foreach entry [lrange [lsort -real -index 0 $worst] 0 9] {
  lassign $entry slack depth start end
  puts $report [format "%9.1f %6d  %s -> %s" $slack $depth $start $end]
}
close $report

write_db $build/8_place.odb
write_def $build/placed.def
