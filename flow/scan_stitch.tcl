read_db $::env(BUILD_DIR)/6_gplace.odb
source $::env(FLOW_DIR)/setup.tcl
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]

source $::env(FLOW_DIR)/scan_domains.tcl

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
  set flops [safe_end $flops]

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
