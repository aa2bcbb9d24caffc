set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set libraries [dict create slow LIB_FILES fast FAST_LIB_FILES]
if {![dict exists $libraries $corner]} {
  puts "FAIL clock_report unknown corner $corner, use slow or fast"
  exit 1
}
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

proc must {action body} {
  if {[catch {uplevel 1 $body} message]} {
    puts "FAIL clock_report cannot $action: $message"
    exit 1
  }
}

# DESIGN
must "read the design" {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env([dict get $libraries $corner]) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
  read_def $::env(DEF)
  if {[ord::get_db_block] eq "NULL" || ![llength [[ord::get_db_block] getNets]]} { error "no nets in $::env(DEF)" }
}

# PARASITICS
# Extraction annotates the database only, so the parasitics reach the timer through a SPEF file.
must "extract the parasitics" {
  if {[info exists ::env(SPEF)]} {
    set spef $::env(SPEF)
  } else {
    close [file tempfile spef coffeeberry_clock.spef]
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  if {![info exists ::env(SPEF)]} { file delete $spef }
}

# CLOCKS
must "read the constraints" {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# SINKS
# Every register clock pin, and every clock pin of a macro, since all_registers leaves out the
# bank write clocks (wclk has checks but no clock-to-output arc).
set sinks [all_registers -clock_pins]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} continue
    foreach cell [get_cells -hierarchical -filter "ref_name == [$master getName]" *] {
      foreach pin [get_pins -of_objects $cell] {
        set port [$pin liberty_port]
        if {$port ne "NULL" && [get_property $port is_clock] && [get_property $pin direction] eq "input"} {
          lappend sinks $pin
        }
      }
    }
  }
}
# Spare flops have their clock pins tied low until a change uses them, so they are no sinks.
# A used spare is off the block's list and is a sink like any register.
set listed {}
set handle [open $::env(SPARE_LIST)]
foreach line [split [string trim [read $handle]] "\n"] {
  dict set listed [lindex $line 0] 1
}
close $handle
if {![dict size $listed]} { error "SPARE_LIST $::env(SPARE_LIST) is empty" }
set sinks [lmap pin [lsort -unique $sinks] {
  expr {[dict exists $listed [get_full_name [get_cells -of_objects $pin]]] ? [continue] : $pin}
}]

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e9}
}

set failures 0
set unclocked {}
set latencies {}
set sink_pins {}
foreach pin $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {![llength $clocks] || ![finite $early] || ![finite $late]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  foreach clock $clocks {
    dict lappend latencies $clock [list [get_full_name $pin] $early $late]
  }
  dict set sink_pins [get_full_name $pin] [list [sta::sta_to_db_inst [get_cells -of_objects $pin]] [get_property $pin lib_pin_name]]
}
if {[llength $unclocked]} {
  puts "FAIL clock_report $corner [llength $unclocked] clock pins without a propagated clock: [lrange [lsort $unclocked] 0 5]"
  incr failures
}

# SKEW CHECKS
# report_clock_skew has no usable -clock option here, so one report covers both clocks.
set skews {}
foreach check {setup hold} {
  with_output_to_variable text [list report_clock_skew -$check -digits 3]
  set clock ""
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp {^\s*(-?[\d.]+) source latency (\S+)} $line -> value pin]} { set source $pin }
    if {[regexp {^\s*(-?[\d.]+) target latency (\S+)} $line -> value pin]} { set target $pin }
    if {[regexp "^\\s*(-?\[\\d.\]+) $check skew" $line -> value]} {
      dict set skews $clock $check [list $value $source $target]
    }
  }
}

# REPORT
# The minimum is the earliest arrival and the maximum the latest, both derated by the SDC, as in
# report_clock_latency. The mean takes each sink midway between its early and late arrival.
foreach clock {clk hclk} {
  if {![dict exists $latencies $clock]} {
    puts "FAIL clock_report $clock $corner has no sinks"
    incr failures
    continue
  }
  set pins [dict get $latencies $clock]
  set first [lindex [lsort -real -index 1 $pins] 0]
  set last [lindex [lsort -real -index 2 $pins] end]
  set sum 0.0
  foreach entry $pins {
    set sum [expr {$sum + ([lindex $entry 1] + [lindex $entry 2]) / 2}]
  }
  puts [format "%s %s sinks %d" $clock $corner [llength $pins]]
  puts [format "%s %s insertion_min_ps %.1f %s" $clock $corner [lindex $first 1] [lindex $first 0]]
  puts [format "%s %s insertion_max_ps %.1f %s" $clock $corner [lindex $last 2] [lindex $last 0]]
  puts [format "%s %s insertion_mean_ps %.1f" $clock $corner [expr {$sum / [llength $pins]}]]
  puts [format "%s %s skew_ps %.1f" $clock $corner [expr {[lindex $last 2] - [lindex $first 1]}]]
  foreach check {setup hold} {
    if {[dict exists $skews $clock $check]} {
      lassign [dict get $skews $clock $check] value source target
      puts [format "%s %s skew_%s_ps %.1f %s %s" $clock $corner $check $value $source $target]
    } else {
      puts "FAIL clock_report $clock $corner has no $check skew in report_clock_skew"
      incr failures
    }
  }
}

# REGISTERS, GATED BRANCHES AND MACROS
# Registers alone, each clock gate's registers (the gate found up the tree through buffers),
# and each macro clock pin against the registers that drive the macro's inputs. The lead is
# how much earlier the macro's clock arrives than theirs, late arrivals compared.
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst getName] }
    if {![regexp {^(BUF|INV|CKINV)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
proc spread {entries} {
  set early [lindex [lsort -real -index 1 $entries] 0 1]
  set late [lindex [lsort -real -index 2 $entries] end 2]
  set sum 0.0
  foreach entry $entries { set sum [expr {$sum + [lindex $entry 2]}] }
  list [llength $entries] $early $late [expr {$late - $early}] [expr {$sum / [llength $entries]}]
}

set block [ord::get_db_block]
set late_of {}
foreach clock {clk hclk} {
  if {![dict exists $latencies $clock]} continue
  set registers {}
  set branches {}
  foreach entry [dict get $latencies $clock] {
    lassign $entry name early late
    dict set late_of $name $late
    lassign [dict get $sink_pins $name] inst pin_name
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    lappend registers $entry
    set gate [gate_above [$inst findITerm $pin_name]]
    dict lappend branches [expr {$gate eq "" ? "ungated" : $gate}] $entry
  }
  lassign [spread $registers] count early late skew mean
  puts [format "%s %s registers %d insertion_min_ps %.1f insertion_max_ps %.1f skew_ps %.1f" $clock $corner $count $early $late $skew]
  set sum 0.0
  foreach entry $registers { set sum [expr {$sum + ([lindex $entry 1] + [lindex $entry 2]) / 2}] }
  puts [format "%s %s registers_mean_ps %.1f" $clock $corner [expr {$sum / $count}]]
  set gated_means {}
  set widest {0 ""}
  dict for {gate entries} $branches {
    lassign [spread $entries] count early late skew mean
    puts [format "branch %s %s %s registers %d min_ps %.1f max_ps %.1f spread_ps %.1f mean_late_ps %.1f" $clock $corner $gate $count $early $late $skew $mean]
    if {$gate ne "ungated"} { lappend gated_means [list $gate $mean] }
    if {$skew > [lindex $widest 0]} { set widest [list $skew $gate] }
  }
  if {[llength $gated_means]} {
    set gated_means [lsort -real -index 1 $gated_means]
    puts [format "%s %s gated_branches %d mean_late_ps %.1f to %.1f widest_spread_ps %.1f %s" $clock $corner \
      [llength $gated_means] [lindex $gated_means 0 1] [lindex $gated_means end 1] {*}$widest]
  }
  if {[dict exists $branches ungated]} {
    lassign [spread [dict get $branches ungated]] count early late skew mean
    puts [format "%s %s ungated_registers %d min_ps %.1f max_ps %.1f mean_late_ps %.1f" $clock $corner $count $early $late $mean]
  }
}

set leads {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} continue
    foreach cell [get_cells -hierarchical -filter "ref_name == [$master getName]" *] {
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      set clock_pins {}
      set data_pins {}
      foreach pin $inputs {
        set port [$pin liberty_port]
        if {$port ne "NULL" && [get_property $port is_clock]} { lappend clock_pins $pin } else { lappend data_pins $pin }
      }
      set drivers {}
      foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
        set name [get_full_name $start]
        set clock_pin "[file dirname $name]/CLK"
        if {[dict exists $late_of $clock_pin]} { lappend drivers [dict get $late_of $clock_pin] }
      }
      if {![llength $drivers]} continue
      set sum 0.0
      foreach late $drivers { set sum [expr {$sum + $late}] }
      set mean [expr {$sum / [llength $drivers]}]
      foreach pin $clock_pins {
        set name [get_full_name $pin]
        if {![dict exists $late_of $name]} continue
        set lead [expr {$mean - [dict get $late_of $name]}]
        lappend leads $lead
        puts [format "macro %s %s late_ps %.1f drivers %d drivers_mean_late_ps %.1f lead_ps %.1f" $corner $name \
          [dict get $late_of $name] [llength $drivers] $mean $lead]
      }
    }
  }
}
set macro_pins {}
dict for {name late} $late_of {
  lassign [dict get $sink_pins $name] inst pin_name
  if {[[$inst getMaster] isBlock]} { lappend macro_pins $name }
}
if {[llength $macro_pins]} {
  set sum 0.0
  foreach name $macro_pins {
    set entry [lsearch -exact -inline -index 0 [dict get $latencies clk] $name]
    set sum [expr {$sum + ([lindex $entry 1] + [lindex $entry 2]) / 2}]
  }
  puts [format "clk %s macros_mean_ps %.1f over %d clock pins" $corner [expr {$sum / [llength $macro_pins]}] [llength $macro_pins]]
}
if {[llength $leads]} {
  set leads [lsort -real $leads]
  puts [format "clk %s macro_lead_ps %.1f to %.1f over %d clock pins" $corner [lindex $leads 0] [lindex $leads end] [llength $leads]]
} else {
  puts "FAIL clock_report $corner no macro clock pin with driving registers"
  incr failures
}

if {$failures} {
  puts "clock report: $failures failed"
  exit 1
}
puts "clock report: $corner done"
