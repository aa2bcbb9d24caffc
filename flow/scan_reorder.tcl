source $::env(FLOW_DIR)/scan_domains.tcl

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

set leaves {}
proc leaf_of {name} {
  global block leaves
  if {![dict exists $leaves $name]} {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    set driver [driver_pin $net]
    dict set leaves $name [expr {$driver eq "NULL" ? [$net getName] : [[$driver getInst] getName]}]
  }
  dict get $leaves $name
}

# CHAIN ENDS
# The net that feeds each chain's first SI, through the port buffer and any buffers or
# inverter pairs of the repair, and the pin or port that takes its last QN towards scan_out.
set heads {}
set tails {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head ""
  while {$head eq ""} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} { set head $net; break }
      if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set next [[[$iterm getInst] findITerm Y] getNet] }
    }
    if {$head eq "" && $next eq "NULL"} { error "scan_in\[$chain\] reaches no SI pin" }
    if {$head eq ""} { set net $next }
  }
  lappend heads $head

  # The walk back from the port stops at a net with other loads, such as a buffer that the
  # repair put on a flop's functional output: only the chain's own branch moves. The branch
  # is cut where an even number of inverters lies between the cut and the port, so that the
  # part left behind holds whole inverter pairs.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tail $port
  set cut $port
  set inverters 0
  set net [$port getNet]
  while {1} {
    set driver [driver_pin $net]
    if {$driver eq "NULL"} { error "scan_out\[$chain\] has no driver" }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} break
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { error "scan_out\[$chain\] is driven through [$inst getName]" }
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads > 1} break
    if {[string match INV* [[$inst getMaster] getName]]} { incr inverters }
    set tail [$inst findITerm A]
    set net [$tail getNet]
    if {$inverters % 2 == 0} { set cut $tail }
  }
  lappend tails $cut
}

# ORDER BY LEAF
# Flops that share a leaf of the tree have almost no skew between them, so a shift link
# inside a leaf group needs no hold buffer. The groups are taken in serpentine order of their
# centres over horizontal bands, each group's flops by nearest neighbour, and the order is
# cut into chains of equal length as before.
set core [$block getCoreArea]
proc leaf_order {names bands} {
  global block core
  set groups {}
  foreach name $names {
    dict lappend groups [leaf_of $name] $name
  }
  set height [expr {double([$core dy]) / $bands}]
  set keyed {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach name $members {
      lassign [[$block findInst $name] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set band [expr {min($bands - 1, int(($y - [$core yMin]) / $height))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $leaf]
  }

  set ordered {}
  set last_x [$core xMin]
  set last_y [$core yMin]
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set left {}
    foreach name [dict get $groups [lindex $entry 2]] {
      lappend left [list $name {*}[[$block findInst $name] getLocation]]
    }
    while {[llength $left]} {
      set best 0
      set best_distance inf
      set index 0
      foreach item $left {
        set distance [expr {abs([lindex $item 1] - $last_x) + abs([lindex $item 2] - $last_y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $left $best] name last_x last_y
      lappend ordered $name
      set left [lreplace $left $best $best]
    }
  }
  return $ordered
}

proc cross_links {chains} {
  set count 0
  foreach flops $chains {
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
      if {[leaf_of $from] ne [leaf_of $to]} { incr count }
    }
  }
  return $count
}

# The SI pin that a net feeds, directly or through buffers.
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} continue
    set found [next_scan_input [[[$iterm getInst] findITerm Y] getNet]]
    if {$found ne "NULL"} { return $found }
  }
  return NULL
}

# Present chains, from each head through SI and QN.
proc present_chains {} {
  global block heads
  set chains {}
  foreach net $heads {
    set flops {}
    set pin [next_scan_input $net]
    while {$pin ne "NULL" && [llength $flops] < 4000} {
      lappend flops [[$pin getInst] getName]
      set pin [next_scan_input [[[$pin getInst] findITerm QN] getNet]]
    }
    lappend chains $flops
  }
  return $chains
}
set before [cross_links [present_chains]]

set chains {}
set ordered [leaf_order $core_flops 30]
set count [llength $ordered]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend chains [safe_end [lrange $ordered [expr {$chain * $count / 15}] [expr {($chain + 1) * $count / 15 - 1}]]]
}
lappend chains [safe_end [leaf_order $fabric_flops 2]]

# STITCH AGAIN
set report [open $build/scan_chains.txt w]
set chain 0
foreach flops $chains head $heads tail $tails {
  set net $head
  foreach name $flops {
    set pin [[$block findInst $name] findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [[[$block findInst $name] findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $net
  puts $report [format "%2d %-4s %5d %s %s" $chain [dict get $domain [lindex $flops 0]] [llength $flops] \
    [lindex $flops 0] [lindex $flops end]]
  incr chain
}
close $report

# Buffers and inverters that fed only old links go.
set removed 1
set unloaded 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    incr unloaded
  }
}
puts "scan chains reordered by leaf: [lmap flops $chains { llength $flops }]"
puts "shift links across leaf groups: $before before, [cross_links $chains] after; unloaded buffers and inverters removed: $unloaded"
