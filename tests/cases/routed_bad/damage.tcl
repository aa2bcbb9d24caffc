read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# CORRIDOR WIRE
# The first routed signal net gets an extra M7 segment down the middle of the first corridor.
# It is appended, so the net keeps the rest of its route.
set corridor ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    set corridor $box
    break
  }
}
set victim ""
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set victim $net
    break
  }
}
if {$corridor eq "" || $victim eq ""} {
  puts "no M7 corridor or no routed signal net"
  exit 1
}

set middle [expr {([$corridor xMin] + [$corridor xMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [$victim getWire]
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint $middle [expr {[$corridor yMin] + 10000}]
$encoder addPoint $middle [expr {[$corridor yMin] + 20000}]
$encoder end
puts "added an M7 segment to [$victim getName] at x [expr {$middle / 1000.0}] um"

# MOVED PIN
# One view data pin moves by one track along the north edge, so it no longer matches the base.
set term [$block findBTerm {s_view_tdata[0]}]
set pin [lindex [$term getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [$layer getPitchX]
set x0 [expr {[$box xMin] + $shift}]
set x1 [expr {[$box xMax] + $shift}]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $term]
odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
$pin setPlacementStatus FIRM
puts "moved s_view_tdata\[0\] by [expr {$shift / 1000.0}] um"

# SPARE CELLS
# In the first spare group, a NAND2 moves right by one site, a NOR2 is removed and an
# inverter's open output joins the net of a view data input.
set group [lindex [lsort [lmap inst [$block getInsts] {
  expr {[regexp {^(spare_\d+_\d+)_tie0$} [$inst getName] -> group] ? $group : [continue]}
}]] 0]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set inst [$block findInst ${group}_nand2x1_0]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[[$inst getBBox] xMin] + $site}] [[$inst getBBox] yMin]
$inst setPlacementStatus FIRM
odb::dbInst_destroy [$block findInst ${group}_nor2x1_0]
[[$block findInst ${group}_invx2_0] findITerm Y] connect [[$block findBTerm {s_view_tdata[1]}] getNet]
puts "moved ${group}_nand2x1_0, removed ${group}_nor2x1_0, ${group}_invx2_0 drives s_view_tdata\[1\]"

write_def $::env(BAD_DEF)
