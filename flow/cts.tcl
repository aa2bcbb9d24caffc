set both_corners 1
read_db $::env(BUILD_DIR)/8_place.odb
source $::env(FLOW_DIR)/setup.tcl
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well before the
# registers, so their clock pins leave the net for the tree and are hung on it afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {rclk wclk clk}} continue
    lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

source $::env(FLOW_DIR)/clock_trunk.tcl

# CLOCK TREE
# The skew bound keeps the builder from spending skew on data paths. Without copies of the
# clock gates, every gate sat about 230 ps ahead of its registers and its enable missed setup
# by 256 ps.
clock_tree_synthesis {*}$::env(CTS_ARGS)
report_cts -out_file $build/cts.rpt

# Every net of the tree below the given net, through buffers and inverters but not gates.
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# HANG THE MACROS
# Each macro is clocked from the input net of the buffer that drives its nearest leaf buffer,
# through a strong buffer of its own, so its clock skips a stage of the tree and arrives about
# one leaf stage ahead of the registers around it. Its data pins need 50 ps of hold, which the
# registers that drive them then mostly cover, and their setup slack (at least 149 ps on the
# routed block of commit 7ef33f5) pays for the lead. The buffer stands beside that tree buffer,
# so the tree net sees only its input pin, and drives the wire to the pins itself. Both bank
# pins stand within a micron and share one buffer.
set macro_tap_levels 2
set macro_clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set leaves_of {}
set copies 0
foreach entry $macro_clock_pins {
  lassign $entry iterm root
  set inst [$iterm getInst]
  if {![dict exists $leaves_of $root]} {
    set leaves {}
    foreach net [tree_nets [$block findNet $root]] {
      set registers 0
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && [regexp {^(SDFH|DFF)} [[[$sink getInst] getMaster] getName]]} {
          incr registers
        }
      }
      if {$registers} { lappend leaves [driver_of $net] }
    }
    dict set leaves_of $root $leaves
  }
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set best ""
  foreach leaf [dict get $leaves_of $root] {
    lassign [[$leaf getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
  }

  # Up the tree from the leaf, through buffers only.
  set tap [[lindex $best 1] getInst]
  for {set level 1} {$level < $macro_tap_levels} {incr level} {
    set upper [driver_of [[$tap findITerm A] getNet]]
    if {$upper eq "NULL" || ![regexp {^BUF} [[[$upper getInst] getMaster] getName]]} break
    # Never onto the trunk, whose long wires would carry the macro's load to a whole quarter.
    if {[regexp {^h?clk_(trunk|tap)_} [[$upper getInst] getName]]} break
    set tap [$upper getInst]
  }

  set name "[$inst getName]_clock"
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set copy [odb::dbInst_create $block $macro_clock_buffer "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$tap findITerm A] getNet]
    [$copy findITerm Y] connect $net
    lassign [$tap getLocation] tap_x tap_y
    $copy setLocation $tap_x [expr {$tap_y + [[$tap getMaster] getHeight]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
  $iterm connect $net
}
global_connect
puts "macro clock pins hung on the tree: [llength $macro_clock_pins], by $copies buffers"
source $::env(POST_CTS_TCL)
source $::env(FLOW_DIR)/clock_insertion.tcl

# SCAN ORDER
# The chains are stitched again now that the leaf groups of the tree are known.
source $::env(FLOW_DIR)/scan_reorder.tcl

detailed_placement
check_placement
estimate_parasitics -placement

# TIMING WITH THE TREE
# Port budgets follow the built tree from here on.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "after the tree, before repair"
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 40 -format end > $build/cts_unrepaired_ends.txt
report_checks -path_delay max -fields {fanout} > $build/cts_unrepaired_path.txt

# REPAIR
# Hold is repaired at FF with a margin for what routing and the block's edge take. The
# macros' data pins need the most hold buffers.
# The first setup repair starts from the reset fanout into the clock-gate enables, over 200 ps
# short before buffering, and may judge the clock out of reach and stop early. The second one
# starts from the paths that remain. The margins are for what routing and extraction take.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -setup -setup_margin 10
source $::env(FLOW_DIR)/port_buffers.tcl
restore_port_buffers $build/port_buffers.txt
repair_timing -hold -hold_margin 15
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
puts "after repair"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_checks -path_delay max -group_path_count 10 -format end > $build/cts_ends.txt
report_checks -path_delay min -group_path_count 10 -format end -scenes fast > $build/cts_hold_ends.txt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout

write_db $build/10_cts.odb
