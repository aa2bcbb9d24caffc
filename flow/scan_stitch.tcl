read_db $::env(BUILD_DIR)/6_gplace.odb
source $::env(FLOW_DIR)/setup.tcl
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]

# DOMAINS
# Chains 0 to 14 take the clk scan flops, chain 15 the hclk ones.
set domain {}
foreach clock {clk hclk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set domain [$inst getName] $clock
    }
  }
}

set unclocked [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain [$inst getName]] ? [$inst getName] : [continue]}
}]
if {[llength $unclocked]} {
  error "scan flops on neither clock: [lrange $unclocked 0 9]"
}

# A synchroniser's first stage is a flop whose D comes from the other domain. Both
# directions are found from the few hclk flops. No chain may end on such a flop.
proc pin_of {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} { return $pin }
  }
}
proc domain_of {pin} {
  global domain
  set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
  expr {[dict exists $domain $name] ? [dict get $domain $name] : ""}
}
set first_stages {}
foreach cell [all_registers -clock hclk -cells] {
  set name [[sta::sta_to_db_inst $cell] getName]
  if {![dict exists $domain $name]} continue
  foreach pin [get_fanin -to [pin_of $cell D] -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    if {[domain_of $pin] eq "clk"} { lappend first_stages $name }
  }
  foreach pin [get_fanout -from [pin_of $cell QN] -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    if {[domain_of $pin] eq "clk"} { lappend first_stages [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] }
  }
}
set first_stages [lsort -unique $first_stages]

# ORDER BY LOCATION
# The flops of a domain are taken in serpentine order over horizontal bands, two bands a
# chain, and the order is cut into chains of equal length.
set core [$block getCoreArea]
proc serpentine {names bands} {
  global block core
  set height [expr {double([$core dy]) / $bands}]
  set keyed {}
  foreach name $names {
    lassign [[$block findInst $name] getLocation] x y
    set band [expr {min($bands - 1, int(($y - [$core yMin]) / $height))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $name]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set chains {}
set core_flops [lsort [lmap {name clock} $domain { expr {$clock eq "clk" ? $name : [continue]} }]]
set fabric_flops [lsort [lmap {name clock} $domain { expr {$clock eq "hclk" ? $name : [continue]} }]]
set ordered [serpentine $core_flops 30]
set count [llength $ordered]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend chains [lrange $ordered [expr {$chain * $count / 15}] [expr {($chain + 1) * $count / 15 - 1}]]
}
lappend chains [serpentine $fabric_flops 2]

# STITCH
# SDFH has only QN, so each flop passes on the complement and the chains invert.
set report [open $build/scan_chains.txt w]
set chain 0
foreach flops $chains {
  while {[lindex $flops end] in $first_stages} {
    set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
  }

  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  foreach name $flops {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low; the tie goes and the port takes the last flop's output.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  $output disconnect
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $output connect $net

  puts $report [format "%2d %-4s %5d %s %s" $chain [dict get $domain [lindex $flops 0]] [llength $flops] \
    [lindex $flops 0] [lindex $flops end]]
  incr chain
}
close $report
puts "scan chains: [lmap flops $chains { llength $flops }]"
puts "flops behind a crossing, kept off chain ends: [llength $first_stages]"

write_db $build/7_stitch.odb
