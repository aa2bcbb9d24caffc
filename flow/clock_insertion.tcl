# Mean late arrival at the register clock pins of one clock, as the layout timer sees it now.
proc mean_insertion {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e9} continue
    set sum [expr {$sum + $late}]
    incr count
  }
  expr {$count ? $sum / $count : 0.0}
}

# A delay buffer at the input of a trunk cell, named after the cell. The trunk cells are kept
# from every step, so they are freed for the rewiring only.
proc delay_before {cell {master BUFx4_ASAP7_75t_R}} {
  global block
  set trim_master [[ord::get_db] findMaster $master]
  set count 0
  while {[$block findInst [$cell getName]_delay_$count] ne "NULL"} { incr count }
  set name [$cell getName]_delay_$count
  set buffer [odb::dbInst_create $block $trim_master $name]
  lassign [$cell getLocation] x y
  $buffer setLocation [expr {$x - ($count + 1) * [$trim_master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  set input [[$cell findITerm A] getNet]
  $cell setDoNotTouch 0
  [$cell findITerm A] disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  [$cell findITerm A] connect $net
  $cell setDoNotTouch 1
  $buffer setDoNotTouch 1
  return $buffer
}

# Takes a delay buffer out again.
proc remove_delay {buffer cell} {
  set input [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  $cell setDoNotTouch 0
  $buffer setDoNotTouch 0
  [$cell findITerm A] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  [$cell findITerm A] connect $input
  $cell setDoNotTouch 1
}

# The tap above a clock net, up through the tree's buffers, inverters and gates.
proc tap_above {net} {
  global tap_of
  set key [$net getName]
  if {[dict exists $tap_of $key]} { return [dict get $tap_of $key] }
  set tap ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match clk_tap_* [$inst getName]]} {
      set tap [$inst getName]
    } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
      set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
      if {[$input getNet] ne "NULL"} { set tap [tap_above [$input getNet]] }
    }
  }
  dict set tap_of $key $tap
  return $tap
}

# Mean late arrival of the registers below each tap of clk.
proc tap_means {} {
  global tap_of
  set tap_of {}
  set sums {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e9} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set tap [tap_above $net]
    if {$tap eq ""} continue
    dict lappend sums $tap $late
  }
  set means {}
  dict for {tap lates} $sums {
    dict set means $tap [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
  }
  return $means
}

# The clock gate or tap that drives a clock net, up through the tree's buffers and inverters.
proc branch_above {net} {
  global branch_of
  set key [$net getName]
  if {[dict exists $branch_of $key]} { return [dict get $branch_of $key] }
  set branch ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match clk_tap_* [$inst getName]]} {
      set branch [$inst getName]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set branch [branch_above [[$inst findITerm A] getNet]]
    }
  }
  dict set branch_of $key $branch
  return $branch
}

# GATE BALANCE
# Below a tap the builder may leave one gate's registers a stage shallower than the next
# gate's, which costs hold buffers between them. A gate whose registers arrive more than 12 ps
# before its tap's registers on average gets delay buffers at its clock input.
proc balance_gates {} {
  global block branch_of tap_of
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set branch_of {}
    set tap_of {}
    set by_gate {}
    set by_tap {}
    foreach pin [all_registers -clock clk -clock_pins] {
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $late] || abs($late) > 1e9} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      set gate [branch_above $net]
      if {$gate ne "" && ![string match clk_tap_* $gate]} { dict lappend by_gate $gate $late }
      set tap [tap_above $net]
      if {$tap ne ""} { dict lappend by_tap $tap $late }
    }
    set padded 0
    dict for {gate lates} $by_gate {
      set inst [$block findInst $gate]
      set tap [tap_above [[$inst findITerm CLK] getNet]]
      if {$tap eq "" || ![dict exists $by_tap $tap]} continue
      set tap_lates [dict get $by_tap $tap]
      set tap_mean [expr {[tcl::mathop::+ {*}$tap_lates] / [llength $tap_lates]}]
      set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
      if {$tap_mean - $mean > 12.0} {
        delay_before_gate $inst
        incr padded
      }
    }
    puts "gate balance round $round: $padded gates delayed"
    if {!$padded} break
  }
}

# A delay buffer at a clock gate's clock input.
proc delay_before_gate {gate} {
  global block
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set count 0
  while {[$block findInst [$gate getName]_delay_$count] ne "NULL"} { incr count }
  set name [$gate getName]_delay_$count
  set buffer [odb::dbInst_create $block $master $name]
  lassign [$gate getLocation] x y
  $buffer setLocation [expr {$x - [$master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  set input [[$gate findITerm CLK] getNet]
  [$gate findITerm CLK] disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  [$gate findITerm CLK] connect $net
  $buffer setDoNotTouch 1
}

# TAP BALANCE
# The builder balances the leaves of each tap but not the taps against each other, and a
# tile whose registers sit close to its tap gets a shallower tree. Each early tap takes delay
# buffers at its input until its registers' mean arrival lies within 12 ps of the latest
# tap's before balancing.
proc balance_taps {} {
  global block
  estimate_parasitics -placement
  set means [tap_means]
  if {![dict size $means]} { error "no registers found below the clk taps" }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  puts [format "clk taps before balancing: %s" [join [lmap {tap mean} $means { format "%s %.1f" $tap $mean }] ", "]]
  for {set round 0} {$round < 6} {incr round} {
    set padded 0
    dict for {tap mean} $means {
      if {$latest - $mean > 12.0} {
        delay_before [$block findInst $tap]
        incr padded
      }
    }
    if {!$padded} break
    estimate_parasitics -placement
    set means [tap_means]
  }
  puts [format "clk taps after balancing: %s" [join [lmap {tap mean} $means { format "%s %.1f" $tap $mean }] ", "]]
}

# INSERTION TARGETS
# The trunk's root takes delay buffers at its input until the mean register insertion of the
# clock lies within half a buffer of its target, so both revisions arrive at the same time.
# The buffers are common to every sink of the clock and add no skew.
proc trim_trunk {clock target} {
  global block
  set root [$block findInst ${clock}_trunk_root]
  estimate_parasitics -placement
  set mean [mean_insertion $clock]
  puts [format "%s insertion before trimming %.1f ps, target %.1f ps" $clock $mean $target]
  if {$mean > $target} {
    puts [format "%s insertion is %.1f ps over its target" $clock [expr {$mean - $target}]]
  }

  # Whole buffers while a whole one fits, then the size that comes nearest. Where none lands
  # within 4 ps over the target and 10 ps or more are missing, the buffer that comes nearest is
  # taken only if it comes nearer than the insertion without it.
  set added 0
  while {$target - $mean > 4.0 && $added < 12} {
    set best ""
    set nearest ""
    foreach master {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R} {
      set buffer [delay_before $root $master]
      estimate_parasitics -placement
      set trial [mean_insertion $clock]
      remove_delay $buffer $root
      set miss [expr {abs($target - $trial)}]
      if {$trial <= $target + 4.0 && ($best eq "" || $miss < [lindex $best 0])} { set best [list $miss $master] }
      if {$nearest eq "" || $miss < [lindex $nearest 0]} { set nearest [list $miss $master] }
    }
    if {$best eq ""} {
      if {$target - $mean < 10.0 || [lindex $nearest 0] >= $target - $mean} break
      set best $nearest
    }
    delay_before $root [lindex $best 1]
    incr added
    estimate_parasitics -placement
    set mean [mean_insertion $clock]
  }

  # The root's size sets the last few picoseconds.
  set best ""
  foreach master {BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R} {
    $root setDoNotTouch 0
    $root swapMaster [[ord::get_db] findMaster $master]
    $root setDoNotTouch 1
    estimate_parasitics -placement
    set miss [expr {abs($target - [mean_insertion $clock])}]
    if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $master] }
  }
  $root setDoNotTouch 0
  $root swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  $root setDoNotTouch 1
  estimate_parasitics -placement
  set mean [mean_insertion $clock]
  puts [format "%s insertion after %d trim buffers and a %s root %.1f ps" $clock $added [lindex $best 1] $mean]
}

balance_gates
balance_taps

# Targets at SS with the placement's wire estimate, a few picoseconds over the later revision
# (plan, Clocks and resets).
trim_trunk clk 392
trim_trunk hclk 206
