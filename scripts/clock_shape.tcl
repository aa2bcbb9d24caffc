# Shape of each clock tree on the finished block: for every clock port, the stages from the
# port to each sink, the tree cells by stage, and the leaf nets (nets that reach register clock
# pins) with their mean register count and sink half-perimeter. It reads the DEF alone and
# needs no timing. Output lines start with the clock's name; a design that it cannot read, or a
# clock port that reaches no register, prints FAIL and exits 1.
proc must {action body} {
  if {[catch {uplevel 1 $body} message]} {
    puts "FAIL clock_shape cannot $action: $message"
    exit 1
  }
}

must "read the design" {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(DEF)
  if {[ord::get_db_block] eq "NULL" || ![llength [[ord::get_db_block] getNets]]} { error "no nets in $::env(DEF)" }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_name {inst} { return [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {}] }
proc is_tree_cell {inst} { return [regexp {^(BUF|INV|ICG|CKINV|HB)} [cell_name $inst]] }
proc is_register {inst} { return [regexp {^(SDF|DFF|ASYNC_DFF)} [cell_name $inst]] }

# Walks the tree below a net through buffers, inverters and clock gates.
proc walk {net depth} {
  global sinks cells leaves dbu
  set registers 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      dict incr cells "$depth [cell_name $inst]"
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { walk [$output getNet] [expr {$depth + 1}] }
      }
    } else {
      set kind [expr {[[$inst getMaster] isBlock] ? "macro" : ([is_register $inst] ? "register" : "other")}]
      dict incr sinks "$kind $depth"
      if {$kind eq "register"} {
        incr registers
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {$registers} {
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    lappend leaves [list $registers [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]]
  }
}

foreach clock {clk hclk} {
  set net [$block findNet $clock]
  if {$net eq "NULL"} { puts "FAIL clock_shape no net $clock"; exit 1 }
  set sinks {}
  set cells {}
  set leaves {}
  walk $net 0
  set total 0
  foreach key [lsort -dictionary [dict keys $sinks]] {
    puts "$clock sinks $key [dict get $sinks $key]"
    if {[lindex $key 0] eq "register"} { incr total [dict get $sinks $key] }
  }
  if {!$total} { puts "FAIL clock_shape $clock reaches no register"; exit 1 }
  set by_stage {}
  set names {}
  foreach key [dict keys $cells] {
    lassign $key depth name
    dict incr by_stage $depth [dict get $cells $key]
    dict lappend names $depth "$name:[dict get $cells $key]"
  }
  foreach depth [lsort -integer [dict keys $by_stage]] {
    puts "$clock stage $depth cells [dict get $by_stage $depth] [lsort -dictionary [dict get $names $depth]]"
  }
  set count [llength $leaves]
  set registers 0
  set span 0.0
  set largest 0
  foreach leaf $leaves {
    lassign $leaf n hp
    incr registers $n
    set span [expr {$span + $hp}]
    if {$n > $largest} { set largest $n }
  }
  puts [format "%s leaf_nets %d registers_mean %.1f registers_max %d half_perimeter_mean_um %.1f" \
    $clock $count [expr {double($registers) / $count}] $largest [expr {$span / $count}]]
}
