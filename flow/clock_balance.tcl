# CLOCK BALANCE ON THE ROUTED BLOCK
# The tree step balances the clock with the placement's wire estimate. Routing then moves the
# leaves apart: on the routed base of commit b9a03ef the registers' late arrivals at SS spread
# from 362 to 432 ps, and the clock report's spread was 115.5 ps. With the extracted parasitics
# loaded, this step swaps the threshold-voltage flavor (R, L or SL) of the clock cells below
# the taps. The flavors of a cell share its footprint and pins, so no cell moves and no wire
# changes.
#
# The aim is the clock report's spread: the latest late arrival over the registers less the
# earliest early arrival, SS with derates. Each register should arrive late before the window's
# top and early after its bottom. The window is centred midway between the registers' mean late
# and mean early arrival, so it follows the clock as cells change. Each macro clock pin should
# lead the registers that drive the macro's inputs by an amount within the lead window. The
# cost is the sum of the picoseconds by which registers and macro pins fall outside. Each round
# tries every other flavor of every cell above a sink that lies outside, and keeps the swaps
# that lower the cost by half a picosecond or more, as many as share no sink. The rounds end
# when none is left, and the next, narrower window starts from there. The session must hold
# the SS corner alone: with both corners loaded, the early arrival that the timer gives is the
# FF one.

# The clock cells above a sink's net, up to its tap or the trunk; empty when the net hangs
# elsewhere.
proc balance_chain {net} {
  set chain {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return {} }
    if {[regexp {^(clk_tap_[0-9]+_[0-9]+|[a-z]+_trunk_.*)$} [$driver getName]]} { return $chain }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} { return {} }
    lappend chain $driver
    set net [[$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  return {}
}

# The other flavors of a cell's master that the libraries hold.
proc balance_flavors {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavor]} { return {} }
  set masters {}
  foreach other {R L SL} {
    if {$other eq $flavor} continue
    set master [[ord::get_db] findMaster $stem$other]
    if {$master ne "NULL"} { lappend masters $master }
  }
  return $masters
}

# Trunk and gate delay cells are don't-touch against repair; a flavor swap keeps their place.
proc balance_swap {inst master} {
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $touch
}

proc balance_finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e9}
}

# Cost of one register outside the window.
proc balance_register_cost {late early upper lower} {
  expr {max(0.0, $late - $upper) + max(0.0, $lower - $early)}
}

# Cost of the macro pins' leads, from the registers' late arrivals and the macro pins' own.
proc balance_macro_cost {late macro_late} {
  global balance_drivers balance_lead_window
  lassign $balance_lead_window low high
  set cost 0.0
  foreach drivers $balance_drivers value $macro_late {
    set sum 0.0
    foreach driver $drivers { set sum [expr {$sum + [lindex $late $driver]}] }
    set lead [expr {$sum / [llength $drivers] - $value}]
    set cost [expr {$cost + max(0.0, $lead - $high) + max(0.0, $low - $lead)}]
  }
  # A macro pin outside its lead window stands for a whole bank or tile buffer, against single
  # registers outside theirs, so its picoseconds weigh five times.
  expr {5.0 * $cost}
}

proc balance_clock {clock widths lead_window} {
  global balance_drivers balance_lead_window
  set balance_lead_window $lead_window

  # SINKS
  # Registers as the clock report counts them: no spare, no clock gate, no macro.
  set pins {}
  set index_of {}
  set chains {}
  set below {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    set inst [$db_pin getInst]
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set chain [balance_chain [$db_pin getNet]]
    set index [llength $pins]
    dict set index_of [get_full_name $pin] $index
    lappend pins $pin
    lappend chains $chain
    foreach cell $chain { dict lappend below $cell r$index }
  }
  if {![llength $pins]} { error "clock balance: no registers of $clock below its taps" }

  # Macro clock pins of this clock with the registers that drive the macro's inputs.
  set macro_pins {}
  set balance_drivers {}
  set macro_chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set cell [get_cells [$inst getName]]
    set clock_pins {}
    set data_pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set port [$pin liberty_port]
      if {$port ne "NULL" && [get_property $port is_clock]} { lappend clock_pins $pin } else { lappend data_pins $pin }
    }
    set drivers {}
    foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
      set clock_pin "[file dirname [get_full_name $start]]/CLK"
      if {[dict exists $index_of $clock_pin]} { lappend drivers [dict get $index_of $clock_pin] }
    }
    if {![llength $drivers]} continue
    foreach pin $clock_pins {
      if {[lsearch -exact [lmap c [get_property $pin clocks] { get_name $c }] $clock] < 0} continue
      set chain [balance_chain [[sta::sta_to_db_pin $pin] getNet]]
      set index [llength $macro_pins]
      lappend macro_pins $pin
      lappend balance_drivers $drivers
      lappend macro_chains $chain
      foreach cell $chain { dict lappend below $cell m$index }
    }
  }

  # Registers whose arrival enters a macro lead.
  set drives_macro {}
  foreach drivers $balance_drivers { foreach driver $drivers { dict set drives_macro $driver 1 } }

  set late [lmap pin $pins { get_property $pin arrival_max_rise }]
  set early [lmap pin $pins { get_property $pin arrival_min_rise }]
  set macro_late [lmap pin $macro_pins { get_property $pin arrival_max_rise }]
  foreach value [concat $late $early $macro_late] {
    if {![balance_finite $value]} { error "clock balance: a sink of $clock has no propagated arrival" }
  }
  set spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
  puts [format "%s balance: %d registers, %d macro clock pins, %d cells below the taps, spread %.1f ps" \
    $clock [llength $pins] [llength $macro_pins] [dict size $below] $spread]

  set swaps 0
  foreach width $widths {
  set started [clock seconds]
  for {set round 0} {$round < 500} {incr round} {
    set middle [expr {([tcl::mathop::+ {*}$late] + [tcl::mathop::+ {*}$early]) / (2.0 * [llength $pins])}]
    set upper [expr {$middle + $width / 2.0}]
    set lower [expr {$middle - $width / 2.0}]

    # Cells above the sinks that lie outside.
    set candidates {}
    set register_cost 0.0
    foreach value_late $late value_early $early chain $chains {
      set excess [balance_register_cost $value_late $value_early $upper $lower]
      if {$excess > 0} {
        set register_cost [expr {$register_cost + $excess}]
        foreach cell $chain { dict set candidates $cell 1 }
      }
    }
    set macro_cost [balance_macro_cost $late $macro_late]
    if {$macro_cost > 0} {
      foreach chain $macro_chains { foreach cell $chain { dict set candidates $cell 1 } }
    }
    if {$round == 0} {
      puts [format "%s balance: window %.1f to %.1f ps, cost %.1f ps on registers and %.1f ps on macro leads" \
        $clock $lower $upper $register_cost $macro_cost]
    }

    set gains {}
    foreach cell [dict keys $candidates] {
      set members [dict get $below $cell]
      set leads_change 0
      set before 0.0
      foreach member $members {
        set index [string range $member 1 end]
        if {[string index $member 0] eq "r"} {
          set before [expr {$before + [balance_register_cost [lindex $late $index] [lindex $early $index] $upper $lower]}]
          if {[dict exists $drives_macro $index]} { set leads_change 1 }
        } else {
          set leads_change 1
        }
      }
      set original [$cell getMaster]
      foreach master [balance_flavors $cell] {
        balance_swap $cell $master
        set after 0.0
        set trial_late $late
        set trial_macro $macro_late
        foreach member $members {
          set index [string range $member 1 end]
          if {[string index $member 0] eq "r"} {
            set pin [lindex $pins $index]
            set value_late [get_property $pin arrival_max_rise]
            if {$leads_change} { lset trial_late $index $value_late }
            set after [expr {$after + [balance_register_cost $value_late [get_property $pin arrival_min_rise] $upper $lower]}]
          } else {
            lset trial_macro $index [get_property [lindex $macro_pins $index] arrival_max_rise]
          }
        }
        set gain [expr {$before - $after}]
        if {$leads_change} { set gain [expr {$gain + $macro_cost - [balance_macro_cost $trial_late $trial_macro]}] }
        if {$gain > 0.5} { lappend gains [list $gain $cell $master $leads_change] }
        balance_swap $cell $original
      }
    }
    if {![llength $gains]} break

    # The best swaps of cells whose branches share no sink are independent, so a round keeps
    # all of them; only one swap a round may change a macro lead.
    set taken {}
    set lead_taken 0
    set round_swaps 0
    foreach entry [lsort -real -decreasing -index 0 $gains] {
      lassign $entry gain cell master leads_change
      if {$leads_change && $lead_taken} continue
      set members [dict get $below $cell]
      set overlap 0
      foreach member $members { if {[dict exists $taken $member]} { set overlap 1; break } }
      if {$overlap} continue
      foreach member $members { dict set taken $member 1 }
      if {$leads_change} { set lead_taken 1 }
      set from [[$cell getMaster] getName]
      balance_swap $cell $master
      incr swaps
      incr round_swaps
      puts [format "  %s %s to %s: cost %.1f ps lower" [$cell getName] $from [$master getName] $gain]
    }
    # A swap changes its input's load on the net above as well, so every arrival is read again.
    set late [lmap pin $pins { get_property $pin arrival_max_rise }]
    set early [lmap pin $pins { get_property $pin arrival_min_rise }]
    set macro_late [lmap pin $macro_pins { get_property $pin arrival_max_rise }]
    set spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
    puts [format "  round %d: %d swaps, spread %.1f ps" $round $round_swaps $spread]
  }
  puts [format "%s balance: window %.1f ps, %d swaps, spread %.1f ps, %d s" $clock $width $swaps $spread \
    [expr {[clock seconds] - $started}]]
  }
  foreach pin $macro_pins drivers $balance_drivers value $macro_late chain $macro_chains {
    set sum 0.0
    foreach driver $drivers { set sum [expr {$sum + [lindex $late $driver]}] }
    set lead [expr {$sum / [llength $drivers] - $value}]
    if {$lead < [lindex $lead_window 0] || $lead > [lindex $lead_window 1]} {
      puts [format "%s balance: %s leads its %d registers by %.1f ps, outside %.1f to %.1f ps; above it %s" $clock \
        [get_full_name $pin] [llength $drivers] $lead {*}$lead_window [lmap cell $chain { [$cell getMaster] getName }]]
    }
  }
  set cost [expr {[balance_macro_cost $late $macro_late]}]
  foreach value_late $late value_early $early {
    set cost [expr {$cost + [balance_register_cost $value_late $value_early $upper $lower]}]
  }
  puts [format "%s balance: %d swaps, spread %.1f ps, cost left %.1f ps" $clock $swaps $spread $cost]
}

# MACRO CLOCK BUFFERS
# A macro hangs on the tree through a buffer of its own (flow/cts.tcl), which is of the slowest
# flavor already. Where its pins still lead their registers by more than the lead window's top,
# the ECO stage gives the buffer the smaller size, among those that fit its place, whose lead
# comes nearest the window's middle. It runs inside the incremental route, which wires the
# buffer's two nets again. Leads compare late arrivals only, which the slow corner gives with
# both corners loaded.
proc balance_macro_buffers {lead_window} {
  lassign $lead_window low high
  set block [ord::get_db_block]
  set pins_of {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set cell [get_cells [$inst getName]]
    set clock_pins {}
    set data_pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set port [$pin liberty_port]
      if {$port ne "NULL" && [get_property $port is_clock]} { lappend clock_pins $pin } else { lappend data_pins $pin }
    }
    set drivers {}
    foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
      set clock_pin [get_pins -quiet "[file dirname [get_full_name $start]]/CLK"]
      if {[llength $clock_pin]} { lappend drivers $clock_pin }
    }
    if {![llength $drivers]} continue
    foreach pin $clock_pins {
      set net [[sta::sta_to_db_pin $pin] getNet]
      set buffer ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
      }
      if {$buffer eq "" || ![string match *_clock_buffer [$buffer getName]]} continue
      dict lappend pins_of [$buffer getName] [list $pin $drivers]
    }
  }

  # The worst lead over a buffer's pins.
  proc lead_of {entries} {
    set worst ""
    foreach entry $entries {
      lassign $entry pin drivers
      set sum 0.0
      foreach driver $drivers { set sum [expr {$sum + [get_property $driver arrival_max_rise]}] }
      set lead [expr {$sum / [llength $drivers] - [get_property $pin arrival_max_rise]}]
      if {$worst eq "" || $lead > $worst} { set worst $lead }
    }
    return $worst
  }

  set middle [expr {($low + $high) / 2.0}]
  dict for {name entries} $pins_of {
    set buffer [$block findInst $name]
    set lead [lead_of $entries]
    if {$lead <= $high} continue
    set original [$buffer getMaster]
    set best [list [expr {abs($lead - $middle)}] $original $lead]
    foreach size {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2} {
      foreach flavor {R L SL} {
        set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavor]
        if {$master eq "NULL" || $master eq $original || [$master getWidth] > [$original getWidth]} continue
        $buffer swapMaster $master
        set trial [lead_of $entries]
        if {abs($trial - $middle) < [lindex $best 0]} { set best [list [expr {abs($trial - $middle)}] $master $trial] }
      }
    }
    $buffer swapMaster [lindex $best 1]
    if {[lindex $best 1] ne $original} {
      # The new size's pins lie elsewhere: both nets are wired again.
      foreach pin_name {A Y} {
        set wire [[[$buffer findITerm $pin_name] getNet] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      }
    }
    puts [format "macro clock buffer %s: lead %.1f ps, %s to %s, lead %.1f ps" $name $lead \
      [$original getName] [[lindex $best 1] getName] [lindex $best 2]]
  }
}

# MEAN INSERTION
# The window above follows a clock's own mean, and routing moves the mean away from what the
# tree step built it to. A clock's mean over its registers, as the clock report takes it
# (midway between early and late arrival at SS), is brought within 3 ps of a target by flavor
# swaps of the cells that every register of the clock passes: the trunk's root, its trim
# buffers and the first buffer below them. A swap there moves every register alike and adds
# no skew.
proc balance_common_cells {clock} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  set cells {}
  while {$net ne "NULL"} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {[llength $sinks] != 1} break
    set inst [[lindex $sinks 0] getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
    lappend cells $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $cells
}

proc balance_register_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![balance_finite $early] || ![balance_finite $late]} continue
    set sum [expr {$sum + ($early + $late) / 2}]
    incr count
  }
  if {!$count} { error "clock balance: no registers of $clock" }
  expr {$sum / $count}
}

proc balance_mean {clock target} {
  set cells [balance_common_cells $clock]
  set mean [balance_register_mean $clock]
  puts [format "%s mean over its registers %.1f ps, target %.1f ps, %d common cells: %s" $clock $mean $target \
    [llength $cells] [join [lmap cell $cells { $cell getName }] " "]]
  set swaps 0
  while {abs($mean - $target) > 3.0 && $swaps < 8} {
    set best ""
    foreach cell $cells {
      set from [$cell getMaster]
      foreach master [balance_flavors $cell] {
        balance_swap $cell $master
        set trial [balance_register_mean $clock]
        balance_swap $cell $from
        set miss [expr {abs($trial - $target)}]
        if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $cell $master $trial] }
      }
    }
    if {$best eq "" || [lindex $best 0] > abs($mean - $target) - 0.5} break
    lassign $best miss cell master mean
    puts [format "  %s %s to %s: mean %.1f ps" [$cell getName] [[$cell getMaster] getName] [$master getName] $mean]
    balance_swap $cell $master
    incr swaps
  }
  puts [format "%s mean over its registers %.1f ps after %d swaps" $clock [balance_register_mean $clock] $swaps]
}
