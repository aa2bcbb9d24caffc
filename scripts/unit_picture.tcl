read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# UNITS
# unit NAME: the unit of a standard cell, from the hierarchy prefix of its instance name.
proc unit {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^u_datapath\.(u_geometry|u_crossbar|u_merge_tracker)\.} $name -> sub]} {
    return [string range $sub 2 end]
  }
  if {[regexp {^u_datapath\.g_(lane|merge)\[(\d+)\]\.} $name -> sub index]} {
    return "$sub\[$index\]"
  }
  if {[string match "u_datapath.*" $name]} {
    return datapath
  }
  if {[regexp {^(bank|tile)\[(\d+)\]\.} $name -> sub index]} {
    return "$sub\[$index\]"
  }
  if {[regexp {^u_([a-z_]+)\.} $name -> sub]} {
    return $sub
  }
  if {[regexp {^_\d+_$} $name]} {
    return top
  }
  return other
}

# Legend entries: label, highlight group, label colour and the units they take. The label
# colours are those the viewer paints its highlight groups with. Groups 6 and 9 share one
# colour and are not used.
set legend {
  {geometry}                  0  "#00ff00" {geometry}
  {lanes}                     1  "#ffff00" {lane[[]*}
  {crossbar}                  2  "#00ffff" {crossbar}
  {merge accumulators}        3  "#ff00ff" {merge[[]*}
  {tracker, datapath pipeline} 15 "#40e0d0" {merge_tracker datapath}
  {bank, tile wrappers}       8  "#ffa500" {bank[[]* tile[[]*}
  {stream slices}             7  "#4169ff" {view_in view_out tile_in tile_out}
  {stream units}              4  "#ff0000" {view_rx view_tx tile_rx tile_tx}
  {sequencer}                 10 "#bfff00" {sequencer}
  {registers, perf, reset}    12 "#ffc0cb" {ahb_regs core_regs perf reset_sync}
  {top-level glue}            11 "#008080" {top}
  {other}                     13 "#a0522d" {other}
}

# entry UNIT: the legend label that takes a unit.
proc entry {unit} {
  global legend
  foreach {label group color patterns} $legend {
    foreach pattern $patterns {
      if {[string match $pattern $unit]} {
        return $label
      }
    }
  }
}

# CELLS BY UNIT
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP BLOCK}
      || [string match ENDCAP* [$master getType]]} {
    continue
  }
  lassign [centre [$inst getBBox]] x y
  set name [unit [$inst getName]]
  dict lappend insts $name [$inst getName]
  dict lappend xs $name $x
  dict lappend ys $name $y
}
set names [lsort -dictionary [dict keys $insts]]

foreach name $names {
  set label [entry $name]
  dict lappend entry_xs $label {*}[dict get $xs $name]
  dict lappend entry_ys $label {*}[dict get $ys $name]
}

# spread XS YS: count, centroid and 10th and 90th percentiles of a set of cell centres.
proc spread {xs ys} {
  set count [llength $xs]
  set low [expr {int(round(0.1 * ($count - 1)))}]
  set high [expr {int(round(0.9 * ($count - 1)))}]
  set sorted_x [lsort -real $xs]
  set sorted_y [lsort -real $ys]
  return [list $count [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
    [lindex $sorted_x $low] [lindex $sorted_x $high] [lindex $sorted_y $low] [lindex $sorted_y $high]]
}

proc table {report names xs ys} {
  set format "%-34s %6s %7s %7s %7s %7s %7s %7s"
  puts $report [format $format unit cells x y x10 x90 y10 y90]
  foreach name $names {
    set values [lassign [spread [dict get $xs $name] [dict get $ys $name]] count]
    puts $report [format $format $name $count {*}[lmap value $values {format %.1f $value}]]
  }
  puts $report ""
}

# REPORT
set report [open $env(REPORT) w]
puts $report "Standard cells by unit in [file tail $env(DEF)], centres in um, fillers and taps left out"
puts $report ""
set labels [lmap {label group color patterns} $legend {
  if {![dict exists $entry_xs $label]} continue
  set label
}]
table $report $labels $entry_xs $entry_ys
table $report $names $xs $ys

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [list [string map {\\ ""} [$inst getName]] [$inst getBBox]]
  }
}
set macros [lsort -dictionary -index 0 $macros]
puts $report [format "%-34s %7s %7s %7s %7s" macro x y width height]
foreach macro $macros {
  lassign $macro name box
  puts $report [format "%-34s %7.1f %7.1f %7.1f %7.1f" $name {*}[centre $box] \
    [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
}
close $report

# PICTURE
foreach {label group color patterns} $legend {
  dict set groups $label $group
}
foreach name $names {
  set group [dict get $groups [entry $name]]
  foreach inst [dict get $insts $name] {
    gui::highlight_inst $inst $group
  }
}

foreach control {Layers/* Nets/* Blockages/* Misc/Instances/* "Misc/Scale bar" Instances/Physical/*} {
  gui::set_display_controls $control visible false
}

# Legend beside the die. Each bank macro carries its index, and so does each merge
# accumulator at its centroid.
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set row [expr {$height - 4}]
foreach {label group color patterns} $legend {
  if {![dict exists $entry_xs $label]} {
    continue
  }
  set count [llength [dict get $entry_xs $label]]
  gui::add_label [expr {$width + 5}] $row "$label $count" "left center" $color 10
  set row [expr {$row - 11}]
}
foreach line [list "" "digits: merge accumulator" "and its row bank" "" [file tail $env(DEF)]] {
  gui::add_label [expr {$width + 5}] $row $line "left center" white 10
  set row [expr {$row - 11}]
}

foreach name $names {
  if {[regexp {^merge\[(\d+)\]$} $name -> index]} {
    lassign [spread [dict get $xs $name] [dict get $ys $name]] count centre_x centre_y
    gui::add_label $centre_x $centre_y $index center white 9
  }
}
foreach macro $macros {
  lassign $macro name box
  if {[regexp {^bank\[(\d+)\]} $name -> index]} {
    gui::add_label {*}[centre $box] $index center white 9
  }
}

# The viewer writes no image unless the area is given.
save_image -area [list -2 -2 [expr {$width + 95}] [expr {$height + 2}]] -width 1000 $env(PICTURE)
