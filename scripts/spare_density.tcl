read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {24 * $dbu}]

# CELL AREA BY TILE
# Tiles of the spare grid, with the area that macros and their channels take left out.
set cells {}
set blocked {}
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} continue
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> group]} {
    dict lappend groups $group [list $x $y]
    continue
  }
  set tile [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
  dict incr cells $tile [expr {[$master getWidth] * [$master getHeight]}]
  lappend placed [list [$inst getName] $x $y]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a0 a1 b0 b1} { expr {max(0, min($a1, $b1) - max($a0, $b0))} }
set shares {}
dict for {tile area} $cells {
  lassign $tile column line
  set left [expr {[$core xMin] + $column * $pitch}]
  set bottom [expr {[$core yMin] + $line * $pitch}]
  set right [expr {min([$core xMax], $left + $pitch)}]
  set top [expr {min([$core yMax], $bottom + $pitch)}]
  set free [expr {double($right - $left) * ($top - $bottom)}]
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    set free [expr {$free - double([overlap $left $right $x0 $x1]) * [overlap $bottom $top $y0 $y1]}]
  }
  if {$free < 0.5 * $pitch * $pitch} continue
  lappend shares [expr {100.0 * $area / $free}]
}
set shares [lsort -real $shares]
puts [format "tiles %d cell area share min %.1f%% median %.1f%% max %.1f%%" [llength $shares] [lindex $shares 0] \
  [lindex $shares [expr {[llength $shares] / 2}]] [lindex $shares end]]

# GROUPS BY UNIT
# The groups that are nearest to at least one cell of a unit.
set centres {}
dict for {group points} $groups {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  lappend centres $group [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}
set units {
  lanes {^u_datapath\.g_lane\\?\[}
  merges {^u_datapath\.g_merge\\?\[}
  geometry {^u_datapath\.u_geometry\.}
  {stream units} {^u_(view|tile)_(in|out|rx|tx)\.}
  registers {^u_(ahb|core)_regs\.}
}
set served {}
foreach entry $placed {
  lassign $entry name x y
  foreach {unit pattern} $units {
    if {![regexp $pattern $name]} continue
    set best ""
    foreach {group gx gy} $centres {
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $group] }
    }
    dict set served $unit [lindex $best 1] 1
  }
}
foreach {unit pattern} $units {
  puts [format "unit %s groups %d" $unit [expr {[dict exists $served $unit] ? [dict size [dict get $served $unit]] : 0}]]
}
