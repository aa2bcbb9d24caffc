read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
source $::env(FLOW_DIR)/setup.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# BASE AREA
# The base netlist counts every register as the scan flop that replaces it after this stage.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$scan getWidth] * [$scan getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# A committed outline wins; until then the core is sized to 52% utilisation at 1.3:1.
set site_width 0.054
set row_height 0.27
set margin 2.16
if {[file exists $flow_dir/outline.tcl]} {
  source $flow_dir/outline.tcl
} else {
  set core_area [expr {($cell_area + $macro_area) / 0.52}]
  set core_width [expr {round(sqrt($core_area * 1.3) / $site_width / 2) * 2 * $site_width}]
  set core_height [expr {round(sqrt($core_area / 1.3) / $row_height / 2) * 2 * $row_height}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set outline [open $build/outline.tcl w]
puts $outline [format "set core_width %.3f" $core_width]
puts $outline [format "set core_height %.3f" $core_height]
close $outline

set report [open $build/floorplan_area.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "utilisation_pct %.2f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

# TRACKS
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# HBM CORRIDORS
# A third of the M7 tracks belongs to the chip's HBM buses, so M7 is blocked over the full
# core height in the corridors of corridors.tcl (x as fractions of the core width).
set corridors {}
source $::env(CORRIDORS)
set m7 [[$db getTech] findLayer M7]
set y_low [expr {round($margin * $dbu)}]
set y_high [expr {round(($margin + $core_height) * $dbu)}]
foreach corridor $corridors {
  lassign $corridor left right
  set x_low [expr {round(($margin + $left * $core_width) * $dbu)}]
  set x_high [expr {round(($margin + $right * $core_width) * $dbu)}]
  odb::dbObstruction_create $block $m7 $x_low $y_low $x_high $y_high
}

write_db $build/1_floorplan.odb
