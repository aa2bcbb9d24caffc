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
