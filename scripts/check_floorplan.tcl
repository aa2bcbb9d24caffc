read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_def $::env(DEF)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts [format "PASS %-18s %s" $name $detail]
  } else {
    puts [format "FAIL %-18s %s" $name $detail]
    incr failures
  }
}
proc listing {names} {
  expr {[llength $names] ? [lrange $names 0 5] : "none"}
}
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}
proc plain {name} {
  string map {\\ ""} $name
}
# Segments, patches and vias of a routed wire as {layers xMin xMax yMin yMax}, a via with its
# bottom and top layer. The path iterator reuses one shape object, so only plain values are returned.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      lappend shapes [list $layers [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
    }
  }
  foreach object [list $paths $path $piece] { rename $object "" }
  return $shapes
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# UTILISATION
# The base netlist counts each register as its scan flop, as in the floorplan stage.
set file [open $::env(NETLIST)]
set text [read $file]
close $file
set base_area 0.0
foreach {match master} [regexp -all -inline -line {^\s*(\w+)\s+\S+\s*\($} $text] {
  regsub {^DFFHQNx(\d)_} $master {SDFHx\1_} master
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} continue
  set base_area [expr {$base_area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
}
set utilisation [expr {100 * $base_area / ($core_width * $core_height)}]
set target [expr {[info exists ::env(UTILISATION_PCT)] ? $::env(UTILISATION_PCT) : 52.0}]
if {[info exists ::env(FROZEN_OUTLINE)]} {
  # A later revision closes in the outline fixed for the base: its core must be that one, and
  # its own fill is reported.
  source $::env(FROZEN_OUTLINE)
  set frozen [expr {abs([um [$core dx]] - $core_width) < 0.005 && abs([um [$core dy]] - $core_height) < 0.005}]
  set core_width [um [$core dx]]
  set core_height [um [$core dy]]
  result $frozen utilisation [format "%.2f%% of the frozen core (%.2f x %.2f um) on this revision's netlist" $utilisation $core_width $core_height]
} else {
  result [expr {abs($utilisation - $target) <= 0.5}] utilisation [format "%.2f%% of the core on the base netlist, target %.1f%%" $utilisation $target]
}
set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect - 1.3) <= 0.01}] aspect [format "core %.2f x %.2f um, %.3f:1" $core_width $core_height $aspect]

# MACROS
set banks {}
set tiles {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set index [lindex [regexp -all -inline {\[(\d+)\]} [plain [$inst getName]]] end]
  if {$master eq "fakeregfile_128x64"} { lappend banks [list $index $inst] }
  if {$master eq "fakeram_256x128"} { lappend tiles [list $index $inst] }
}
set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]
set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
result [expr {[llength $banks] == 16 && [llength $tiles] == 4}] macro_count "[llength $banks] row banks, [llength $tiles] tile buffers"

set turned [lmap inst [concat $banks $tiles] { expr {[$inst getOrient] eq "R0" ? [continue] : [plain [$inst getName]]} }]
result [expr {![llength $turned]}] macro_orient "not R0: [listing $turned]"
set loose [lmap inst [concat $banks $tiles] { expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} ? [continue] : [plain [$inst getName]]} }]
result [expr {![llength $loose]}] macro_fixed "not fixed: [listing $loose]"

set misplaced {}
set row_y [lsort -unique [lmap inst $banks { [$inst getBBox] yMin }]]
foreach inst $banks {
  set bank [lsearch -exact $banks $inst]
  set per_row [expr {[llength $row_y] == 1 ? 16 : 8}]
  set box [$inst getBBox]
  if {$bank % $per_row > 0 && [[[lindex $banks [expr {$bank - 1}]] getBBox] xMax] >= [$box xMin]} { lappend misplaced [plain [$inst getName]] }
  if {[um [expr {[$core yMax] - [$box yMax]}]] > 20 + ($bank / $per_row) * 38} { lappend misplaced [plain [$inst getName]] }
}
result [expr {[llength $row_y] <= 2 && ![llength $misplaced]}] bank_row "[llength $row_y] rows at the north edge, out of order or place: [listing $misplaced]"
set misplaced {}
foreach inst $tiles {
  set box [$inst getBBox]
  if {abs([$box yMin] - [$core yMin]) > $dbu} { lappend misplaced [plain [$inst getName]] }
}
if {abs([[[lindex $tiles end] getBBox] xMax] - [$core xMax]) > $dbu} { lappend misplaced [plain [[lindex $tiles end] getName]] }
result [expr {![llength $misplaced]}] tile_row "off the south-east corner: [listing $misplaced]"

# KEEP-OUTS
# A placement blockage covers the pin channel west of every macro.
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
set open_channels {}
foreach inst [concat $banks $tiles] {
  set box [$inst getBBox]
  set covered 0
  foreach area $blockages {
    if {abs([$area xMax] - [$box xMin]) <= 10 && [um [expr {[$area xMax] - [$area xMin]}]] >= 4.0 && [$area yMin] <= [$box yMin] + 10 && [$area yMax] >= [$box yMax] - 10} {
      set covered 1
    }
  }
  if {!$covered} { lappend open_channels [plain [$inst getName]] }
}
result [expr {![llength $open_channels]}] pin_channels "no channel blockage west of: [listing $open_channels]"

# PINS
set bank_bottom [tcl::mathfunc::min {*}[lmap inst $banks { [$inst getBBox] yMin }]]
set tile_top [[[lindex $tiles 0] getBBox] yMax]
set wrong {}
set layers {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getBPins] { foreach box [$pin getBoxes] { dict set layers supply [[$box getTechLayer] getName] 1 } }
    continue
  }
  set pin [lindex [$term getBPins] 0]
  if {$pin eq ""} { lappend wrong "$name:unplaced"; continue }
  set box [lindex [$pin getBoxes] 0]
  dict set layers signal [[$box getTechLayer] getName] 1
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [expr {$y >= [$die yMax] - 1000 ? "north" : $y <= [$die yMin] + 1000 ? "south" : $x >= [$die xMax] - 1000 ? "east" : "west"}]
  if {[regexp {^[sm]_view_} $name]} {
    if {$edge ne "north"} { lappend wrong "$name:$edge" }
    if {[regexp {tdata\[(\d+)\]} $name -> bit] && [llength $row_y] == 1} {
      set span [[lindex $banks [expr {$bit / 16}]] getBBox]
      if {$x < [$span xMin] - 5000 || $x > [$span xMax]} { lappend wrong "$name:not above bank [expr {$bit / 16}]" }
    }
  } elseif {[regexp {^[sm]_tile_} $name]} {
    if {$edge ne "east" || $y < $tile_top || $y > $bank_bottom} { lappend wrong "$name:$edge" }
  } elseif {$edge ne "south"} {
    lappend wrong "$name:$edge"
  }
}
result [expr {![llength $wrong]}] pin_sides "on the wrong edge or bank: [listing $wrong]"
# PINS AGAINST THE BASE REVISION
# Every pin shape, by port, layer and box. PIN_LIST writes them; BASE_PIN_LIST compares them
# with the list of the base revision's routed block.
set pin_shapes {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend pin_shapes [list [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set pin_shapes [lsort $pin_shapes]
if {[info exists ::env(PIN_LIST)]} {
  set handle [open $::env(PIN_LIST) w]
  puts $handle [join $pin_shapes "\n"]
  close $handle
}
if {[info exists ::env(BASE_PIN_LIST)]} {
  set handle [open $::env(BASE_PIN_LIST)]
  set base_shapes [lsort [split [string trim [read $handle]] "\n"]]
  close $handle
  set moved [lmap shape $pin_shapes { expr {$shape in $base_shapes ? [continue] : [lindex $shape 0]} }]
  set lost [lmap shape $base_shapes { expr {$shape in $pin_shapes ? [continue] : [lindex $shape 0]} }]
  result [expr {[llength $base_shapes] && ![llength $moved] && ![llength $lost]}] pins_as_base \
    "[llength $pin_shapes] pin shapes against [llength $base_shapes] of the base, differing: [listing [lsort -unique [concat $moved $lost]]]"
}
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_x [expr {[$clock_box xMin] / double([$die dx])}]
result [expr {abs($clock_x - 0.5) < 0.1}] clock_pin [format "clk at %.2f of the south edge" $clock_x]
set signal_layers [lsort [dict keys [dict get $layers signal]]]
set supply_layers [lsort [dict keys [dict get $layers supply]]]
result [expr {[llength [lsearch -all -inline -not -regexp $signal_layers {^M[4-7]$}]] == 0 && $supply_layers eq "M9"}] pin_layers \
  "signal pins on $signal_layers, supply pins on $supply_layers"

# ROUTING LAYERS
# Signals stay on M2 to M7 in every stage of the flow and in any wire of the layout.
set settings {}
foreach script [glob $::env(FLOW_DIR)/*.tcl] {
  set file [open $script]
  foreach line [split [read $file] "\n"] {
    if {[regexp {set_routing_layers.*-signal\s+(\S+)} $line -> range]} { lappend settings $range }
  }
  close $file
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  foreach shape [wire_shapes [$net getWire]] {
    set layers [lindex $shape 0]
    if {[llength $layers] == 1 && [[lindex $layers 0] getRoutingLevel] > 7} { incr high_wires }
  }
}
result [expr {[llength $settings] && [lsort -unique $settings] eq "M2-M7" && !$high_wires}] routing_layers \
  "flow settings [lsort -unique $settings], $high_wires signal shapes above M7"

# CORRIDORS
# Full-height M7 blockages, a third of the core width in all, with no supply on M7 or its vias.
set corridor_width 0
set short 0
set corridors {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} continue
  lappend corridors [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  set corridor_width [expr {$corridor_width + [um [$box getDX]]}]
  if {[$box yMin] > [$core yMin] || [$box yMax] < [$core yMax]} { incr short }
}
set share [expr {$corridor_width / $core_width}]
result [expr {abs($share - 1 / 3.0) <= 0.01 && !$short}] corridor_width [format "%d corridors, %.1f um, %.3f of the core width, %d short" [llength $corridors] $corridor_width $share $short]
set intruders 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set touched [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set touched [list [[$box getTechLayer] getName]]
      }
      if {"M7" ni $touched} continue
      foreach corridor $corridors {
        if {[$box xMax] > [lindex $corridor 0] && [$box xMin] < [lindex $corridor 1]} { incr intruders }
      }
    }
  }
}
result [expr {!$intruders}] corridor_supply "$intruders supply shapes or vias on M7 in the corridors"

# Signal wires, vias and block pins keep off M7 over the whole width of a corridor, the die
# margins above and below the blockage included, because a bus in the corridor crosses them too.
set wire_intruders 0
set blocked 0
set crossing_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape layers left right bottom top
    if {"M7" ni [lmap layer $layers { $layer getName }]} continue
    foreach corridor $corridors {
      if {$right > [lindex $corridor 0] && $left < [lindex $corridor 1]} {
        incr wire_intruders
        if {$top > [lindex $corridor 2] && $bottom < [lindex $corridor 3]} { incr blocked }
        dict set crossing_nets [plain [$net getName]] 1
      }
    }
  }
}
set pin_intruders {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set touched [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set touched [list [[$box getTechLayer] getName]]
      }
      if {"M7" ni $touched} continue
      foreach corridor $corridors {
        if {[$box xMax] > [lindex $corridor 0] && [$box xMin] < [lindex $corridor 1]} { lappend pin_intruders [plain [$term getName]] }
      }
    }
  }
}
result [expr {!$wire_intruders && ![llength $pin_intruders]}] corridor_wires \
  "$wire_intruders signal shapes or vias on M7 in the corridors, $blocked of them inside the blockages, nets: [listing [dict keys $crossing_nets]], pins: [listing $pin_intruders]"

# SPARE CELLS
# The list written at placement gives each spare's master and lower-left corner. Without it the
# block cannot be compared, so spare_cells fails.
set listed {}
set list_fault ""
if {![info exists ::env(SPARE_LIST)]} {
  set list_fault "no SPARE_LIST given"
} elseif {[catch {set handle [open $::env(SPARE_LIST)]; set text [read $handle]; close $handle} message]} {
  set list_fault "SPARE_LIST $::env(SPARE_LIST) not readable ([string trim [lindex [split $message :] end]])"
} elseif {[string trim $text] eq ""} {
  set list_fault "SPARE_LIST $::env(SPARE_LIST) is empty"
} else {
  foreach line [split [string trim $text] "\n"] {
    if {[scan $line "%s %s %f %f" name master x y] != 4} {
      set list_fault "SPARE_LIST line not understood: $line"
      break
    }
    dict set listed $name [list $master [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
}

# Spares, areas and cell centres
set spares {}
set spare_area 0
set cell_area 0
set placed_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set name [$inst getName]
  # A spare that a metal-only change has used is off the list, and counts as a cell of the block.
  if {[string match spare_* $name] && ($list_fault ne "" || [dict exists $listed $name])} {
    dict set spares $name $inst
    incr spare_area $area
    continue
  }
  incr cell_area $area
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  lappend placed_cells $name [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set differing {}
dict for {name entry} $listed {
  lassign $entry master x y
  if {![dict exists $spares $name]} {
    lappend differing $name:missing
    continue
  }
  set inst [dict get $spares $name]
  if {[[$inst getMaster] getName] ne $master} { lappend differing $name:resized }
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} { lappend differing $name:moved }
}
foreach name [dict keys $spares] {
  if {![dict exists $listed $name]} { lappend differing $name:unlisted }
}
set types {}
dict for {name inst} $spares {
  dict incr types [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""]
}
set mix [join [lmap {type count} [lsort -stride 2 -index 1 -integer -decreasing $types] { string cat $type " " $count }] ", "]
if {$list_fault eq ""} {
  set detail "[dict size $spares] in the block against [dict size $listed] listed, differing: [listing $differing]"
} else {
  set detail "$list_fault, [dict size $spares] in the block"
}
result [expr {$list_fault eq "" && ![llength $differing]}] spare_cells \
  "$detail, by cell: [expr {$mix eq "" ? "none" : $mix}]"

# Groups
proc group_of {name} {
  expr {[regexp {^(spare_\d+_\d+)_} $name -> group] ? $group : ""}
}
proc is_tie {inst} {
  string match TIELO* [[$inst getMaster] getName]
}
set groups {}
dict for {name inst} $spares {
  set group [group_of $name]
  if {$group eq ""} continue
  set box [$inst getBBox]
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] left bottom right top
    dict set groups $group [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
      [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
  } else {
    dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Ties
# A tie drives inputs of other spares in its own group and nothing else. Every other spare has
# each input on one of those ties and its outputs open.
set miswired {}
dict for {name inst} $spares {
  set group [group_of $name]
  set tie [is_tie $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin $name/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      if {[$iterm isInputSignal]} { lappend miswired $pin }
      continue
    }
    set others [lmap other [$net getITerms] { expr {$other eq $iterm ? [continue] : $other} }]
    if {$group eq "" || [llength [$net getBTerms]]} {
      lappend miswired $pin
    } elseif {[$iterm isInputSignal]} {
      set drivers [lmap other $others { expr {[$other isOutputSignal] ? [$other getInst] : [continue]} }]
      set driver [lindex $drivers 0]
      if {[llength $drivers] != 1 || ![is_tie $driver] || [group_of [$driver getName]] ne $group} { lappend miswired $pin }
    } elseif {$tie} {
      foreach other $others {
        set load [$other getInst]
        if {![$other isInputSignal] || [is_tie $load] || [group_of [$load getName]] ne $group} {
          lappend miswired $pin
          break
        }
      }
    } elseif {[llength $others]} {
      lappend miswired $pin
    }
  }
}
result [expr {[dict size $spares] && ![llength $miswired]}] spare_ties \
  "[dict size $spares] spares in [dict size $groups] groups, pins wired outside their group's ties: [listing $miswired]"

set share [expr {$cell_area ? 100.0 * $spare_area / $cell_area : 0.0}]
result [expr {$share >= 1.0 && $share <= 2.0}] spare_area [format "%.1f um2 of spares over %.1f um2 of standard cells, %.2f%%, allowed 1%% to 2%%" \
  [expr {$spare_area / double($dbu * $dbu)}] [expr {$cell_area / double($dbu * $dbu)}] $share]

# Reach
# Every placed cell has a group centre within 40 um, Manhattan. The cells are sorted into 10 um
# buckets, and each bucket keeps only the groups that can be nearest to some point inside it.
set centres {}
dict for {group box} $groups {
  lassign $box left bottom right top
  lappend centres $group [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]
}
proc bucket_groups {centres left bottom right top} {
  set bound Inf
  foreach {group x y} $centres {
    set distance [expr {max(abs($x - $left), abs($x - $right)) + max(abs($y - $bottom), abs($y - $top))}]
    if {$distance < $bound} { set bound $distance }
  }
  set near {}
  foreach {group x y} $centres {
    if {max(0, $left - $x, $x - $right) + max(0, $bottom - $y, $y - $top) <= $bound} { lappend near $group $x $y }
  }
  return $near
}
set reach [expr {40.0 * $dbu}]
set bucket [expr {10.0 * $dbu}]
set candidates {}
set worst -1.0
set worst_cell ""
set far {}
foreach {name x y} $placed_cells {
  set column [expr {int(floor(($x - [$core xMin]) / $bucket))}]
  set line [expr {int(floor(($y - [$core yMin]) / $bucket))}]
  if {![dict exists $candidates $column $line]} {
    set left [expr {[$core xMin] + $column * $bucket}]
    set bottom [expr {[$core yMin] + $line * $bucket}]
    dict set candidates $column $line [bucket_groups $centres $left $bottom [expr {$left + $bucket}] [expr {$bottom + $bucket}]]
  }
  set best Inf
  foreach {group gx gy} [dict get $candidates $column $line] {
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$distance < $best} { set best $distance }
  }
  if {$best > $worst} {
    set worst $best
    set worst_cell $name
  }
  if {$best > $reach} { lappend far [list [plain $name] $best] }
}
set far [lmap entry [lsort -real -decreasing -index 1 $far] { lindex $entry 0 }]
if {[dict size $groups]} {
  set detail [format "%d groups, worst %.1f um at %s" [dict size $groups] [um $worst] [plain $worst_cell]]
} else {
  set detail "no spare groups"
}
result [expr {[dict size $groups] && ![llength $far]}] spare_reach "$detail, [llength $far] cells beyond 40 um: [listing $far]"

# SCAN CHAINS
# Each chain runs from scan_in[i] to scan_out[i] through SI and QN, buffers and inverters
# allowed, and holds flops of one clock: chains 0 to 14 clk, chain 15 hclk.
set domain {}
foreach clock {clk hclk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
proc loads_through_buffers {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set parity [expr {[regexp {INV} $master] ? !$inverted : $inverted}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[loads_through_buffers [$output getNet] $parity] }
      }
    } else {
      lappend found [list pin $iterm $inverted]
    }
  }
  foreach term [$net getBTerms] { lappend found [list port $term $inverted] }
  return $found
}
# Spare flops are scan flops off the chains and off the clock, with SE tied low. Only those
# both named and listed as spares are left out.
set spare_flops 0
set scan_flops [lmap inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* $name] && [dict exists $listed $name]} {
    incr spare_flops
    continue
  }
  set name
}]
set visited {}
set lengths {}
set chain_faults {}
set last_flops {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set clocks {}
  set end ""
  while {$net ne "NULL" && [llength $flops] <= [llength $scan_flops]} {
    set next ""
    foreach {kind load inverted} [concat {*}[loads_through_buffers $net]] {
      if {$kind eq "port"} {
        if {[$load getName] eq "scan_out\[$chain\]"} { set end [$load getName] }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$next eq "" || [dict exists $visited [$next getName]]} break
    dict set visited [$next getName] $chain
    lappend flops [$next getName]
    if {[dict exists $domain [$next getName]]} { dict set clocks [dict get $domain [$next getName]] 1 }
    set net [[$next findITerm QN] getNet]
  }
  set expected [expr {$chain < 15 ? "clk" : "hclk"}]
  if {$end eq ""} { lappend chain_faults "chain $chain does not reach scan_out" }
  if {[dict keys $clocks] ne $expected} { lappend chain_faults "chain $chain clocks [dict keys $clocks]" }
  if {$chain < 15} { lappend lengths [llength $flops] }
  lappend last_flops [lindex $flops end]
}
set outside [expr {[llength $scan_flops] - [dict size $visited]}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
result [expr {![llength $chain_faults] && !$outside}] scan_chains "[dict size $visited] flops in 16 chains, $outside outside, $spare_flops spare flops left out, faults: [listing $chain_faults]"
result [expr {$longest - $shortest <= max(2, 0.02 * $longest)}] scan_balance "clk chains $shortest to $longest flops"

# No chain ends on a flop whose D comes from the other clock.
set crossing_ends {}
foreach name $last_flops {
  if {$name eq "" || ![dict exists $domain $name]} continue
  set cell [get_cells [plain $name]]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] ne "D"} continue
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_property $start is_port]} continue
      set source [[sta::sta_to_db_inst [get_cells -of_objects $start]] getName]
      if {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $name]} { lappend crossing_ends [plain $name] }
    }
  }
}
result [expr {![llength $crossing_ends]}] chain_ends "ending on a crossing: [listing [lsort -unique $crossing_ends]]"

# Every other flop is a reset synchroniser's asynchronous-clear flop, and every scan enable
# comes from scan_en through buffers and pairs of inverters.
set other_flops [lmap inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  expr {[regexp {^DFF} $master] && ![regexp {^DFFASRHQN} $master] ? [plain [$inst getName]] : [continue]}
}]
set enables [lmap load [loads_through_buffers [[$block findBTerm scan_en] getNet]] {
  lassign $load kind iterm inverted
  expr {$kind eq "pin" && !$inverted && [[$iterm getMTerm] getName] eq "SE" ? [$iterm getInst] : [continue]}
}]
set gates [llength [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? 1 : [continue]} }]]
result [expr {![llength $other_flops] && [llength $enables] == [llength $scan_flops] + $gates}] scan_enable \
  "[llength $enables] SE pins on scan_en for [llength $scan_flops] scan flops and $gates clock gates, $spare_flops spare flops left out; flops without scan: [listing $other_flops]"

# THRESHOLDS
# Fillers and taps have no function and are not counted. Spares are cells of the block and
# count like any other.
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL)} $master]} continue
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} { dict incr counts $flavour }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
result [expr {$slvt <= 25.0}] slvt_share [format "%.1f%% of %d cells" $slvt $cells]

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
