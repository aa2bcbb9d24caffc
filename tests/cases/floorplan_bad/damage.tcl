read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# MACRO ORIENTATION
# The fourth row bank is mirrored in its place.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match {*\[3\]*} [string map {\\ ""} [$inst getName]]]} {
    set box [$inst getBBox]
    set corner [list [$box xMin] [$box yMin]]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation {*}$corner
    $inst setPlacementStatus FIRM
    break
  }
}

# PIN SIDE
# A view data bit moves to the south edge.
set term [$block findBTerm {s_view_tdata[0]}]
set layer [$tech findLayer M5]
foreach pin [$term getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $term]
odb::dbBox_create $pin $layer 40000 0 40024 200
$pin setPlacementStatus PLACED

# CORRIDOR SUPPLY
# An M7 strap of VDD runs through the first corridor.
set corridor [[lindex [$block getObstructions] 0] getBBox]
set wire [lindex [[$block findNet VDD] getSWires] 0]
set middle [expr {([$corridor xMin] + [$corridor xMax]) / 2}]
odb::dbSBox_create $wire [$tech findLayer M7] $middle [$corridor yMin] [expr {$middle + 544}] [$corridor yMax] STRIPE

# SCAN CHAIN
# Chain 0 is cut at its first flop, behind the port buffer.
set net [[$block findBTerm {scan_in[0]}] getNet]
foreach iterm [$net getITerms] {
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal]} { set net [$output getNet] }
  }
}
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}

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

write_def $::env(BAD_DEF)
