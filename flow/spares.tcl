# SPARE CELLS
# Sourced after global placement. The groups stand on a 24 um grid over the core, each near its
# grid point on the first free sites, and are fixed there, so legalisation, repair and the tree
# work around them. A grid point inside a macro gets no group.
set spare_pitch 24.0
set spare_width 7.56
set spare_mix {
  SDFHx1 4
  NAND2x1 3
  NOR2x1 3
  AND2x2 2
  OR2x2 2
  AOI21x1 1
  OAI21x1 1
  AO22x1 2
  XOR2x2 2
  INVx2 3
  BUFx2 3
  BUFx4f 2
}
set spare_ties 4

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Each row's occupied spans: fixed cells (taps), macros and the groups placed so far.
set rows [lsort -integer -index 0 [lmap row [$block getRows] {
  list [[$row getBBox] yMin] $row
}]]
set row_height [[lindex $rows 0 1] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set site_width [[[lindex $rows 0 1] getSite] getWidth]
set taken {}
foreach inst [$block getInsts] {
  set fixed [expr {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}}]
  if {!$fixed && ![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    set base [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    dict lappend taken $base [list [$box xMin] [$box xMax]]
  }
}

# Row segments by their y: rows stop at macros, so one y may hold several.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
}

# First site at or right of x where a cell of the given width fits in a row segment, clear of
# what is taken, or -1.
proc free_site {row_y x width} {
  global taken segments core site_width
  set x [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
  set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
  set rows [expr {[dict exists $segments $row_y] ? [dict get $segments $row_y] : {}}]
  while {1} {
    set moved 0
    foreach span $spans {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set x [expr {[$core xMin] + (($high - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
        set moved 1
      }
    }
    set inside 0
    set next -1
    foreach segment $rows {
      lassign $segment low high
      if {$x >= $low && $x + $width <= $high} { set inside 1 }
      if {$low > $x && ($next < 0 || $low < $next)} { set next $low }
    }
    if {$inside && !$moved} { return $x }
    if {!$inside && !$moved} {
      if {$next < 0} { return -1 }
      set x $next
    }
  }
}

proc row_at {y} {
  global rows
  foreach entry $rows {
    lassign $entry row_y row
    if {$row_y >= $y} { return $entry }
  }
  return [lindex $rows end]
}

# A grid point inside a macro, or inside a pin channel of the bank row, gets no group. The
# channels beside the tile buffers hold the buffers' own registers, so they keep theirs.
proc inside {box x y} {
  expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}
}
set bank_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { set bank_row [$inst getBBox] }
}
proc no_group {x y} {
  global block bank_row
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [inside [$inst getBBox] $x $y]} { return 1 }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[inside $box $x $y] && [$box yMin] == [$bank_row yMin]} { return 1 }
  }
  return 0
}

# The span of sites that a group may take in a row: half the group's width each side of the
# grid point, within the row segment nearest to it.
proc window {row_y x} {
  global segments width_limit
  set best ""
  foreach segment [expr {[dict exists $segments $row_y] ? [dict get $segments $row_y] : {}}] {
    lassign $segment low high
    set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $low $high] }
  }
  if {$best eq ""} { return {0 -1} }
  lassign $best distance low high
  set low [expr {max($low, min($x, $high) - $width_limit / 2)}]
  list $low [expr {min($high, $low + $width_limit)}]
}

set low_master [$db findMaster TIELOx1_ASAP7_75t_R]
set report [open $build/spares.txt w]
set groups 0
set cells 0
set pitch [expr {round($spare_pitch * $dbu)}]
set width_limit [expr {round($spare_width * $dbu)}]
for {set column 0} {[$core xMin] + $pitch / 2 + $column * $pitch < [$core xMax]} {incr column} {
  for {set line 0} {[$core yMin] + $pitch / 2 + $line * $pitch < [$core yMax]} {incr line} {
    set x0 [expr {[$core xMin] + $pitch / 2 + $column * $pitch}]
    set y0 [expr {[$core yMin] + $pitch / 2 + $line * $pitch}]
    if {[no_group $x0 $y0]} continue
    set group [format "spare_%02d_%02d" $column $line]

    # Ties first, then the mix, row by row from the grid point upwards.
    set members {}
    for {set tie 0} {$tie < $spare_ties} {incr tie} {
      lappend members [list ${group}_tie$tie $low_master]
    }
    foreach {cell count} $spare_mix {
      set master [$db findMaster ${cell}_ASAP7_75t_R]
      for {set copy 0} {$copy < $count} {incr copy} {
        lappend members [list ${group}_[string tolower $cell]_$copy $master]
      }
    }

    # Rows from the grid point outwards: the first, one up, one down, two up and so on. In
    # each row the group takes the sites within half its width of the grid point, or the
    # whole row segment where that is narrower.
    set first [lindex [row_at $y0] 0]
    set order {}
    for {set step 0} {$step < 40} {incr step} {
      foreach offset [expr {$step ? [list $step -$step] : 0}] {
        set row_y [expr {$first + $offset * $row_height}]
        if {$row_y >= [$core yMin] && $row_y + $row_height <= [$core yMax]} { lappend order $row_y }
      }
    }
    # The rows in the tile buffers' pin channels are narrower than a flop, so a group there
    # keeps only the cells that fit.
    lassign [window $first $x0] low high
    set members [lmap member $members {
      expr {[[lindex $member 1] getWidth] <= $high - $low ? $member : [continue]}
    }]

    set placed {}
    set index 0
    set row_y [lindex $order 0]
    lassign [window $row_y $x0] low high
    set cursor $low
    foreach member $members {
      lassign $member name master
      set width [$master getWidth]
      set x [free_site $row_y $cursor $width]
      while {$x < 0 || $x + $width > $high} {
        incr index
        if {$index >= [llength $order]} { error "no room for spare group $group" }
        set row_y [lindex $order $index]
        lassign [window $row_y $x0] low high
        set cursor $low
        set x [free_site $row_y $cursor $width]
      }
      set inst [odb::dbInst_create $block $master $name]
      set row [lindex [row_at $row_y] 1]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      dict lappend taken $row_y [list $x [expr {$x + $width}]]
      set cursor [expr {$x + $width}]
      lappend placed $inst
      puts $report [format "%s %s %.3f %.3f" $name [$master getName] [expr {$x / double($dbu)}] \
        [expr {$row_y / double($dbu)}]]
    }

    # TIE THE INPUTS
    # Every input pin of the group, clocks and scan pins of the flops too, goes low through
    # the group's own tie cells in turn, so that no tie cell carries more than a quarter.
    set ties {}
    for {set tie 0} {$tie < $spare_ties} {incr tie} {
      set net [odb::dbNet_create $block ${group}_low$tie]
      [[$block findInst ${group}_tie$tie] findITerm L] connect $net
      lappend ties $net
    }
    set next 0
    foreach inst $placed {
      if {[string match TIE* [[$inst getMaster] getName]]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
          $iterm connect [lindex $ties [expr {$next % $spare_ties}]]
          incr next
        }
      }
    }
    # Wired, so the later stages may keep them as they are.
    foreach inst $placed {
      $inst setDoNotTouch 1
    }
    foreach net $ties {
      $net setDoNotTouch 1
    }
    incr groups
    incr cells [llength $placed]
  }
}
close $report
global_connect
puts "spare groups: $groups, cells: $cells"
