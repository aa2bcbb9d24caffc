# CLOCK TRUNKS
# Sourced by the tree stage before the tree builder runs. The trunk of clk runs from a root
# buffer by the pin at the south centre to a buffer at the core's centre, and from there to
# four taps, one at the centre of each quarter of the core (134 x 103 um). Every register and
# clock gate on clk moves to the tap of its quarter, and each clock gate gets a copy in every
# quarter where it has registers, so the builder only builds the leaves of one quarter under
# each tap. Sixteen taps in two steps gave 104 ps between registers against 84 ps with four,
# since more registers then sit on either side of a border that only the root and centre share.
# hclk, whose registers stand together by the AHB-Lite pins, gets a root buffer at its pin and
# one tap at its registers' centre. Both revisions get the same trunk, since it follows the
# outline and the pins alone.
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set trunk_steps 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# A trunk buffer never stands on a macro: a point inside one moves sideways past its nearer
# edge, and detailed placement takes it to the nearest free site.
proc trunk_site {x y} {
  global block core row_height site_width
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - 4 * $site_width : [$box xMax] + $site_width}]
    }
  }
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  list $x $y
}

proc place_near {inst x y} {
  lassign [trunk_site $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc trunk_buffer {name x y input} {
  global block trunk_master
  set inst [odb::dbInst_create $block $trunk_master $name]
  place_near $inst $x $y
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc clock_sinks {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc pin_centre {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# CLK TRUNK
set clock_net [[$block findBTerm clk] getNet]
set sinks [clock_sinks $clock_net]
set width [$core dx]
set height [$core dy]
set tiles_across [expr {1 << $trunk_steps}]
set tile_width [expr {$width / $tiles_across}]
set tile_height [expr {$height / $tiles_across}]

proc tile_of {x y} {
  global core tile_width tile_height tiles_across
  set column [expr {min($tiles_across - 1, max(0, ($x - [$core xMin]) / $tile_width))}]
  set line [expr {min($tiles_across - 1, max(0, ($y - [$core yMin]) / $tile_height))}]
  list $column $line
}

set root [trunk_buffer clk_trunk_root [pin_centre clk] [expr {[$core yMin] + $row_height}] $clock_net]
set centre [trunk_buffer clk_trunk_centre [expr {[$core xMin] + $width / 2}] [expr {[$core yMin] + $height / 2}] $root]

# Each step splits a square of tiles into four and puts a buffer at the centre of each quarter.
set squares [list [list $centre 0 0 $tiles_across]]
for {set step 0} {$step < $trunk_steps} {incr step} {
  set next {}
  foreach square $squares {
    lassign $square input column line size
    set half [expr {$size / 2}]
    foreach {across up} {0 0 1 0 0 1 1 1} {
      set part_column [expr {$column + $across * $half}]
      set part_line [expr {$line + $up * $half}]
      set x [expr {round([$core xMin] + ($part_column + $half / 2.0) * $tile_width)}]
      set y [expr {round([$core yMin] + ($part_line + $half / 2.0) * $tile_height)}]
      set name [expr {$half == 1 ? "clk_tap_${part_column}_$part_line" : "clk_trunk_${part_column}_$part_line"}]
      lappend next [list [trunk_buffer $name $x $y $input] $part_column $part_line $half]
    }
  }
  set squares $next
}
set taps {}
foreach square $squares {
  lassign $square net column line
  dict set taps "$column $line" $net
}

# CLOCK GATES
# A copy of each gate drives its registers in each tile, next to them, so a gated branch is
# as local as the rest of its tile.
set copies 0
foreach iterm $sinks {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set groups {}
  foreach sink [clock_sinks $gated] {
    lassign [$sink getAvgXY] ok x y
    dict lappend groups [tile_of $x $y] $sink
  }
  set first 1
  dict for {tile members} $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $members {
      lassign [$sink getAvgXY] ok x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    if {$first} {
      place_near $gate $x $y
      set first 0
      continue
    }
    set name "[$gate getName]_tile_[join $tile _]"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    place_near $copy $x $y
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink $members {
      $sink disconnect
      $sink connect $net
    }
    incr copies
  }
}

# Each register and gate to the tap of its tile.
foreach iterm [concat $sinks [clock_sinks $clock_net]] {
  if {[$iterm getNet] ne $clock_net || [string match clk_trunk_* [[$iterm getInst] getName]]} continue
  lassign [[$iterm getInst] getLocation] x y
  $iterm disconnect
  $iterm connect [dict get $taps [tile_of $x $y]]
}
puts "clk trunk: [dict size $taps] taps, $copies gate copies"
dict for {tile net} $taps {
  puts [format "  %-14s %5d sinks" [$net getName] [llength [clock_sinks $net]]]
}

# HCLK TRUNK
set fabric_net [[$block findBTerm hclk] getNet]
set fabric_sinks [clock_sinks $fabric_net]
set sum_x 0
set sum_y 0
foreach iterm $fabric_sinks {
  lassign [$iterm getAvgXY] ok x y
  incr sum_x $x
  incr sum_y $y
}
set fabric_root [trunk_buffer hclk_trunk_root [pin_centre hclk] [expr {[$core yMin] + $row_height}] $fabric_net]
set fabric_tap [trunk_buffer hclk_tap [expr {$sum_x / [llength $fabric_sinks]}] \
  [expr {$sum_y / [llength $fabric_sinks]}] $fabric_root]
foreach iterm $fabric_sinks {
  $iterm disconnect
  $iterm connect $fabric_tap
}
puts "hclk trunk: 1 tap for [llength $fabric_sinks] sinks"

foreach inst [$block getInsts] {
  if {[regexp {^h?clk_(trunk|tap)_} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

