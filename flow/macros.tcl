read_db $::env(BUILD_DIR)/1_floorplan.odb
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macros by master, in the order of the last index in their instance names.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set indexes [regexp -all -inline {\[(\d+)\]} [string map {\\ ""} [$inst getName]]]
    lappend found [list [lindex $indexes end] [$inst getName] $inst]
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 2 }]
}
set banks [macros_of fakeregfile_128x64]
set tiles [macros_of fakeram_256x128]

set placement {}

# SIZES AND CHANNELS
# Every macro has its pins on its west edge, facing a channel of its own. The strip above the
# bank row holds the view stream registers under the view pins.
set tile_channel 5.0
set tile_width 16.72
set tile_height 84.0
set tile_pitch [expr {$tile_width + $tile_channel}]
set view_strip 12.0
set bank_channel 4.5
set bank_width 8.36
set bank_height 33.6
set bank_pitch [expr {$bank_width + $bank_channel}]

# ROW BANKS (NORTH)
set core_width [expr {$core_right - $core_left}]
if {16 * $bank_pitch + 2 * $bank_channel <= $core_width} {
  set per_row 16
} else {
  set per_row 8
}
set row_span [expr {$per_row * $bank_pitch}]
set row_left [expr {$core_left + ($core_width - $row_span) / 2 + $bank_channel}]
set row_top [expr {$core_top - $view_strip}]

# Two rows reach down to the tile buffers on a short core, so they then move west of them.
set tile_left [expr {$core_right - 4 * $tile_pitch}]
set row_bottom [expr {$row_top - 2 * $bank_height - $bank_channel}]
if {$per_row == 8 && $row_bottom < $core_bottom + $tile_height + 10.0} {
  set row_left [expr {min($row_left, $tile_left - $row_span)}]
}
foreach inst $banks {
  set index [lsearch -exact $banks $inst]
  set column [expr {$index % $per_row}]
  set row [expr {$index / $per_row}]
  set x [expr {$row_left + $column * $bank_pitch}]
  set y [expr {$row_top - ($row + 1) * $bank_height - $row * $bank_channel}]
  lappend placement [list [$inst getName] $x $y]
}

# TILE BUFFERS (SOUTH-EAST)
foreach inst $tiles {
  set index [lsearch -exact $tiles $inst]
  set x [expr {$core_right - $tile_width - (3 - $index) * $tile_pitch}]
  lappend placement [list [$inst getName] $x $core_bottom]
}

# PLACE
# A committed placement wins, so that a later revision keeps the macros where they were.
if {[file exists $flow_dir/macro_placement.tcl]} {
  source $flow_dir/macro_placement.tcl
} else {
  set record [open $build/macro_placement.tcl w]
  foreach entry $placement {
    lassign $entry name x y
    puts $record [format "place_macro -macro_name {%s} -location {%.3f %.3f} -orientation R0" $name $x $y]
  }
  close $record
  source $build/macro_placement.tcl
}

foreach inst [concat $banks $tiles] {
  $inst setPlacementStatus FIRM
}

write_db $build/2_macros.odb
