# Folders of the base and the final revision's clock reports
lassign $argv base_dir final_dir

proc figures {dir corner} {
  set path [file join $dir clock_report_$corner.txt]
  if {[catch {open $path} handle]} {
    puts "FAIL clock_compare cannot read $path"
    exit 1
  }
  set lines {}
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] < 4} continue
    dict set lines [lrange $line 0 2] [lrange $line 3 end]
  }
  close $handle
  if {![dict size $lines]} {
    puts "FAIL clock_compare $path holds no figures"
    exit 1
  }
  return $lines
}

puts [format "%-34s %-30s %-30s %s" figure base final "final - base"]
foreach corner {slow fast} {
  set base [figures $base_dir $corner]
  set final [figures $final_dir $corner]
  dict for {key value} $base {
    if {![dict exists $final $key]} {
      puts [format "%-34s %-30s %-30s" $key $value "(none)"]
      continue
    }
    set other [dict get $final $key]
    set difference ""
    if {[string is double -strict [lindex $value 0]] && [string is double -strict [lindex $other 0]]} {
      set difference [format "%+.1f" [expr {[lindex $other 0] - [lindex $value 0]}]]
    }
    puts [format "%-34s %-30s %-30s %s" $key [lrange $value 0 2] [lrange $other 0 2] $difference]
  }
}

# INSERTION BAND
# Both revisions are built to one mean register insertion per clock and corner, within 7.5 ps
# (plan, section Clock trees), so the chip's top balances either to the same figure.
set targets {clk slow 352 clk fast 200 hclk slow 181 hclk fast 99}
set failures 0
foreach {clock corner target} $targets {
  foreach {revision dir} [list base $base_dir final $final_dir] {
    set key [list $clock $corner registers_mean_ps]
    set lines [figures $dir $corner]
    if {![dict exists $lines $key] || ![string is double -strict [lindex [dict get $lines $key] 0]]} {
      puts "FAIL clock_band $revision $clock $corner has no registers_mean_ps"
      incr failures
      continue
    }
    set mean [lindex [dict get $lines $key] 0]
    set verdict [expr {abs($mean - $target) <= 7.5 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "%s clock_band %s %s %s mean %.1f ps, built to %d ps within 7.5 ps" $verdict $revision $clock $corner $mean $target]
  }
}
if {$failures} { exit 1 }
