set both_corners 1
read_db $::env(METAL_START)/13_finish.odb
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HALT ON FRAME ERROR
# A metal-only change of the routed base: spare cells take the new logic, and only wires and
# vias change. The base netlist's nets are named as the netlist names them; the start is
# release 1.2's routed block, which the start digest proves before this stage runs.
proc net_of {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "no net $name in the start database" }
  return $net
}

proc pin_of {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { error "no instance $inst_name in the start database" }
  return [$inst findITerm $pin]
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Follows a net back through buffers and inverters to a port or another cell, and returns
# that source and the number of inversions on the way.
proc source_of {name} {
  set block [ord::get_db_block]
  set inversions 0
  while {1} {
    set net [net_of $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      return [list [lmap bterm [$net getBTerms] {$bterm getName}] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
    }
    set name [[[$inst findITerm A] getNet] getName]
  }
}

proc expect_source {name source parity} {
  lassign [source_of $name] found inversions
  if {$found ne $source || $inversions % 2 != $parity} {
    error "net $name comes from $found with $inversions inversions, not from $source"
  }
}

# NETS OF THE BASE
# Each net that the change reads is checked against its source before it is used.
expect_source net7538 hresetn 0
expect_source net7554 {u_reset_sync.stage\[1\]$_DFF_PN0_/QN} 1
expect_source net23713 {u_core_regs.enable$_DFFE_PP_/QN} 0
expect_source u_ahb_regs._0259_ {u_ahb_regs.ctrl_write$_SDFF_PP0_/QN} 0
expect_source u_ahb_regs._0550_ {u_ahb_regs.ctrl_write$_SDFF_PP0_/QN} 1
expect_source _08438_ {u_view_rx.frame_error$_DFF_P_/QN} 0
expect_source _08439_ {u_tile_rx.frame_error$_DFF_P_/QN} 0
expect_source _08436_ {u_core_regs.clear_pulse$_DFF_P_/QN} 0
expect_source net9180 {u_core_regs._0288_/Y} 1
expect_source u_core_regs._0013_ {u_core_regs._0288_/Y} 0
expect_source u_ahb_regs._0480_ {u_ahb_regs._1221_/Y} 0
expect_source u_ahb_regs._0564_ {u_ahb_regs._1305_/Y} 0
expect_source u_ahb_regs._0581_ {u_ahb_regs._1322_/Y} 0
expect_source u_ahb_regs._0592_ {u_ahb_regs._1332_/Y} 1
expect_source u_ahb_regs._0640_ {u_ahb_regs._1380_/Y} 1
expect_source u_ahb_regs._0735_ {u_ahb_regs._1476_/Y} 0
expect_source u_ahb_regs._0736_ {u_ahb_regs._1476_/Y} 1
expect_source u_core_regs._0205_ {u_core_regs._0480_/Y} 0

# Each load that moves must sit on the net that it leaves.
foreach {inst_name pin net} {
  remap20615 B net23713
  {u_core_regs.status_image\[5\]$_DFFE_PP_} D u_core_regs._0205_
  {u_ahb_regs.ahb_hrdata\[3\]$_SDFFE_PP0P_} D u_ahb_regs._0592_
  {u_ahb_regs.ahb_hrdata\[12\]$_SDFFE_PP0P_} D u_ahb_regs._0640_
} {
  if {[[[pin_of $inst_name $pin] getNet] getName] ne $net} { error "$inst_name/$pin is not on $net" }
}

# THE NEW LOGIC
# name, cell, pins and their nets. A net in angle brackets is the output of a new cell.
set logic {
  halt_on_error      SDFHx1  {D <halt_next_reset> CLK {clock:u_ahb_regs.enable$_SDFFE_PP0P_} QN u_ahb_regs.halt_on_error_n}
  halt_on_error_inv  INVx2   {A <halt_on_error> Y u_ahb_regs.halt_on_error}
  write_data         BUFx2   {A {ahb_hwdata[3]} Y u_ahb_regs.halt_write_data}
  halt_next          AO22x1  {A1 u_ahb_regs._0550_ A2 <write_data> B1 u_ahb_regs._0259_ B2 <halt_on_error_inv>
                              Y u_ahb_regs.halt_next}
  halt_next_reset    AND2x2  {A net7538 B <halt_next> Y u_ahb_regs.halt_next_reset}
  halt_held          SDFHx1  {D <halt_held_next> CLK {clock:u_ahb_regs.ctrl_held\[0\]$_DFFE_PP_} QN u_ahb_regs.halt_held_n}
  halt_held_inv      INVx2   {A <halt_held> Y u_ahb_regs.halt_held}
  halt_held_next     AO22x1  {A1 u_ahb_regs._0735_ A2 <halt_on_error_inv> B1 u_ahb_regs._0736_ B2 <halt_held_inv>
                              Y u_ahb_regs.halt_held_next}
  core_halt          SDFHx1  {D <core_halt_reset> CLK {clock:u_core_regs.enable$_DFFE_PP_} QN u_core_regs.halt_on_error_n}
  core_halt_inv      INVx2   {A <core_halt> Y u_core_regs.halt_on_error}
  core_halt_far      BUFx4f  {A <core_halt_inv> Y u_core_regs.halt_on_error_far}
  core_halt_next     AO22x1  {A1 u_core_regs._0013_ A2 <halt_held_inv> B1 net9180 B2 <core_halt_inv>
                              Y u_core_regs.halt_on_error_next}
  core_halt_reset    AND2x2  {A net7554 B <core_halt_next> Y u_core_regs.halt_on_error_reset}
  halted             SDFHx1  {D <halted_next> CLK clock:nearest QN u_core_regs.halted_n}
  halted_inv         INVx2   {A <halted> Y u_core_regs.halted}
  halted_far         BUFx4f  {A <halted_inv> Y u_core_regs.halted_far}
  frame_error        AND2x2  {A _08438_ B _08439_ Y u_core_regs.frame_error_n}
  clear_far          BUFx4f  {A _08436_ Y u_core_regs.clear_pulse_n_far}
  halt_kept          NAND2x1 {A <halted_inv> B <clear_far> Y u_core_regs.halt_kept_n}
  halt_set           NAND2x1 {A <frame_error> B <halt_kept> Y u_core_regs.halt_set}
  halted_next        AND2x2  {A <core_halt_far> B <halt_set> Y u_core_regs.halted_next}
  start_enable       OR2x2   {A net23713 B <halted_inv> Y u_sequencer.enable_n}
  status_halted      AND2x2  {A u_core_regs._0013_ B <halted_far> Y u_core_regs.status_halted}
  status_bit         OR2x2   {A u_core_regs._0205_ B <status_halted> Y u_core_regs.status_image_next_5}
  read_select        AND2x2  {A u_ahb_regs._0480_ B <halt_next> Y u_ahb_regs.halt_read_select}
  read_enable        AND2x2  {A u_ahb_regs._0564_ B <read_select> Y u_ahb_regs.halt_read}
  read_bit           OR2x2   {A u_ahb_regs._0592_ B <read_enable> Y u_ahb_regs.read_word_3}
  identity_bit       OR2x2   {A u_ahb_regs._0640_ B u_ahb_regs._0581_ Y u_ahb_regs.read_word_12}
}

set logic [concat {*}[lmap {name cell pins} $logic {list $name [list $cell $pins]}]]

# Loads of the base that move to a new net: the sequencer's start term, the status bit and the
# two read-data bits.
set moves {
  remap20615 B u_sequencer.enable_n
  {u_core_regs.status_image\[5\]$_DFFE_PP_} D u_core_regs.status_image_next_5
  {u_ahb_regs.ahb_hrdata\[3\]$_SDFFE_PP0P_} D u_ahb_regs.read_word_3
  {u_ahb_regs.ahb_hrdata\[12\]$_SDFFE_PP0P_} D u_ahb_regs.read_word_12
}

# Each flop stands nearest to the register or load that it serves.
set anchors {
  halt_on_error {u_ahb_regs.enable$_SDFFE_PP0P_}
  halt_held     {u_ahb_regs.ctrl_held\[0\]$_DFFE_PP_}
  core_halt     {u_core_regs.enable$_DFFE_PP_}
  halted        remap20615
}

# The sequencer's start term, the halt's inverter and its buffers stand beside the halt, which
# stands beside the start term. A far buffer stands beside its source: the core's copy, and
# the clear pulse, whose register already drives 15 loads. The write data takes a buffer for
# hold, since its port's early arrival meets the register with little more than the
# repaired ends of the base.
set beside_cell {
  clear_far     {u_core_regs.clear_pulse$_DFF_P_}
  start_enable  remap20615
  halted_inv    <halted>
  halted_far    <halted>
  halted_next   <halted>
  core_halt_far <core_halt>
}

# SPARES
# The base's list: name, cell, place. A used spare leaves the list of the changed block.
set spares {}
set spare_file [open $::env(SPARE_LIST)]
foreach line [split [string trim [read $spare_file]] "\n"] {
  lassign $line name master x y
  if {[string match *_tie* $name]} continue
  dict set spares $name [list [regsub {_ASAP7_75t_R$} $master {}] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $spare_file

proc take_spare {cell x y} {
  global spares
  set best ""
  set best_distance 0
  dict for {name entry} $spares {
    lassign $entry master sx sy
    if {$master ne $cell} continue
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no spare $cell left" }
  dict unset spares $best
  return $best
}

# A flop takes the clock net of the nearest register of its domain whose clock no gate stops.
proc clock_net_near {x y domain} {
  set block [ord::get_db_block]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lassign [location $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    set net [[$inst findITerm CLK] getNet]
    lassign [source_of [$net getName]] root
    if {$root ne $domain} continue
    set best $net
    set best_distance $distance
  }
  return $best
}

set placed {}

# Each flop stands at its anchor. Each gate goes to the spare nearest to the centre of the
# cells that it joins: the base's drivers of its inputs, the loads that move to it, and the
# new cells beside it, whose places are found together by a few rounds of averaging.
proc fixed_points {name} {
  global logic block moves anchors
  if {[dict exists $anchors $name]} { return [list [location [$block findInst [dict get $anchors $name]]]] }
  set points {}
  dict for {pin net} [lindex [dict get $logic $name] 1] {
    if {[string match <* $net] || [string match clock:* $net]} continue
    if {$pin in {Y QN}} {
      foreach {inst_name load_pin moved} $moves {
        if {$moved eq $net} { lappend points [location [$block findInst $inst_name]] }
      }
      continue
    }
    set found 0
    foreach iterm [[net_of $net] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend points [location [$iterm getInst]]
        set found 1
      }
    }
    if {!$found} {
      foreach bterm [[net_of $net] getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend points [list [$box xMin] [$box yMin]]
      }
    }
  }
  return $points
}

proc neighbours {name} {
  global logic
  set found {}
  dict for {other entry} $logic {
    if {$other eq $name} continue
    if {[string first "<$name>" [lindex $entry 1]] >= 0 || [string first "<$other>" [lindex [dict get $logic $name] 1]] >= 0} {
      lappend found $other
    }
  }
  return $found
}

proc centre {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set estimates {}
dict for {name entry} $logic {
  dict set fixed $name [fixed_points $name]
  dict set beside $name [neighbours $name]
  if {[llength [dict get $fixed $name]]} { dict set estimates $name [centre [dict get $fixed $name]] }
}
proc beside_point {name} {
  global beside_cell estimates block
  set target [dict get $beside_cell $name]
  if {[regexp {^<(.*)>$} $target -> other]} { return [dict get $estimates $other] }
  return [location [$block findInst $target]]
}

dict for {name inst} $anchors {
  dict set placed $name [take_spare SDFHx1 {*}[location [$block findInst $inst]]]
  dict set estimates $name [location [$block findInst [dict get $placed $name]]]
  puts "placed $name on [dict get $placed $name]"
}
for {set round 0} {$round < 20} {incr round} {
  dict for {name entry} $logic {
    if {[dict exists $anchors $name]} continue
    if {[dict exists $beside_cell $name]} {
      dict set estimates $name [beside_point $name]
      continue
    }
    set points [dict get $fixed $name]
    foreach other [dict get $beside $name] {
      if {[dict exists $estimates $other]} { lappend points [dict get $estimates $other] }
    }
    if {[llength $points]} { dict set estimates $name [centre $points] }
  }
}
dict for {name entry} $logic {
  if {[dict exists $placed $name]} continue
  if {![dict exists $estimates $name]} { error "no place found for $name" }
  dict set placed $name [take_spare [lindex $entry 0] {*}[dict get $estimates $name]]
  puts "placed $name on [dict get $placed $name]"
}

# Don't-touch marks are lifted for each connection and set again.
proc attach {iterm net} {
  set inst [$iterm getInst]
  set inst_touch [$inst isDoNotTouch]
  set net_touch [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch $inst_touch
  $net setDoNotTouch $net_touch
}

proc detach {iterm} {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set inst_touch [$inst isDoNotTouch]
  set net_touch [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $inst setDoNotTouch $inst_touch
  $net setDoNotTouch $net_touch
}

# WIRING
# Every input of a used spare leaves its tie; the scan pins are joined below.
global_route -start_incremental
set changed_nets {}
dict for {name spare} $placed {
  foreach iterm [[$block findInst $spare] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] 1
      detach $iterm
    }
  }
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

dict for {name entry} $logic {
  lassign $entry cell pins
  set inst [$block findInst [dict get $placed $name]]
  dict for {pin net} $pins {
    if {[regexp {^<(.*)>$} $net -> source]} {
      set net [lindex [dict get $logic $source] 1]
      set net [dict get $net [expr {[dict exists $net Y] ? "Y" : "QN"}]]
      set net [new_net $net]
    } elseif {$net eq "clock:nearest"} {
      lassign [location $inst] x y
      set net [clock_net_near $x $y clk]
    } elseif {[string match clock:* $net]} {
      set net [[pin_of [string range $net 6 end] CLK] getNet]
    } elseif {$pin in {Y QN}} {
      set net [new_net $net]
    } else {
      set net [net_of $net]
    }
    attach [$inst findITerm $pin] $net
    dict set changed_nets [$net getName] 1
  }
}

foreach {inst_name pin net} $moves {
  set iterm [pin_of $inst_name $pin]
  dict set changed_nets [[$iterm getNet] getName] 1
  detach $iterm
  attach $iterm [net_of $net]
}

# SCAN
# Each new flop joins the chain of its domain between a register on its own clock net and
# that register's successor, by two cuts in metal. The chain grows by one flop and its
# inversion turns, which the shift check takes from the chain report.
set scan_joins {}
foreach name [dict keys $anchors] {
  set flop [$block findInst [dict get $placed $name]]
  set clock [[$flop findITerm CLK] getNet]
  lassign [location $flop] x y
  set best ""
  foreach iterm [$clock getITerms] {
    set register [$iterm getInst]
    if {$register eq $flop || [$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {[string match spare_* [$register getName]] || ![string match SDFH* [[$register getMaster] getName]]} continue
    set output [[$register findITerm QN] getNet]
    set next ""
    foreach load [$output getITerms] {
      if {[[$load getMTerm] getName] eq "SI" && ![string match spare_* [[$load getInst] getName]]} { set next $load }
    }
    if {$next eq ""} continue
    lassign [location $register] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $register $next] }
  }
  if {$best eq ""} { error "no chain link on the clock net of $name" }
  lassign $best distance register next
  set output [[$register findITerm QN] getNet]
  detach $next
  attach $next [[$flop findITerm QN] getNet]
  attach [$flop findITerm SI] $output
  attach [$flop findITerm SE] [[$register findITerm SE] getNet]
  foreach net [list $output [[$register findITerm SE] getNet]] {
    dict set changed_nets [$net getName] 1
  }
  lappend scan_joins [list $name [$register getName] [[$next getInst] getName]]
}

global_route -end_incremental
detailed_route -output_drc $build/metal_drc.rpt -verbose 1 {*}$::env(DETAILED_ROUTE_ARGS)
source $::env(POST_DETAIL_ROUTE_TCL)
puts "router violations after the route: $::router_violations"
check_antennas -report_file $build/metal_antenna.rpt

# REPORTS
set report [open $build/metal_change.txt w]
dict for {name spare} $placed {
  set inst [$block findInst $spare]
  lassign [location $inst] x y
  puts $report [format "spare %-18s %-24s %-8s %8.3f %8.3f" $name $spare [lindex [dict get $logic $name] 0] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach {inst_name pin net} $moves {
  puts $report "moved $inst_name/$pin to $net"
}
foreach join $scan_joins {
  puts $report "scan [lindex $join 0] between [lindex $join 1] and [lindex $join 2]"
}
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  set length 0
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { set length [[$net getWire] getLength] }
  puts $report [format "net %-36s %8.1f um" $name [expr {$length / double($dbu)}]]
}
close $report

# The chains as they now run, from each scan input through SI and QN, for the shift check.
proc scan_load {net} {
  set through {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    if {[regexp {^(BUF|INV)} [$master getName]]} { lappend through [[[$iterm getInst] findITerm Y] getNet] }
  }
  foreach next $through {
    set found [scan_load $next]
    if {$found ne ""} { return $found }
  }
  return ""
}

# The clock port behind a register, through buffers, inverters and clock gates.
proc clock_root {net} {
  while {1} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    set net [$input getNet]
  }
}

set chains [open $build/scan_chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
  set pin [scan_load [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set flops {}
  while {$pin ne "" && [llength $flops] < 4000} {
    lappend flops [$pin getInst]
    set pin [scan_load [[[$pin getInst] findITerm QN] getNet]]
  }
  set domain [clock_root [[[lindex $flops 0] findITerm CLK] getNet]]
  puts $chains [format "%2d %-4s %5d %s %s" $chain $domain [llength $flops] [[lindex $flops 0] getName] \
    [[lindex $flops end] getName]]
}
close $chains

set remaining [open $build/spares.txt w]
set base_list [open $::env(SPARE_LIST)]
set used [dict values $placed]
foreach line [split [string trim [read $base_list]] "\n"] {
  if {[lindex $line 0] ni $used} { puts $remaining $line }
}
close $base_list
close $remaining

# FINAL VIEWS
set final $::env(FINAL_DIR)
file mkdir $final
write_db $build/13_finish.odb
write_def $final/$::env(DESIGN_TOP).def
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $final/$::env(DESIGN_TOP).v

# ROUTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/13_finish.spef
read_spef $build/13_finish.spef
puts "after the change, extracted"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -scenes slow -max_delay -min_delay
report_check_types -scenes fast -max_delay -min_delay
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $build/final_ends.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $build/final_hold_ends.txt
dict for {name spare} $placed {
  report_checks -path_delay max -scenes slow -through [get_pins $spare/*] -format end
  report_checks -path_delay min -scenes fast -through [get_pins $spare/*] -format end
}
report_check_types -max_slew -max_capacitance -max_fanout
puts "slew at the pins of the new cells, slow corner"
dict for {name spare} $placed {
  foreach pin [get_pins $spare/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock] == 0} {
      report_slews -scenes slow $pin
    }
  }
}
