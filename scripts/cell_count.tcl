set netlist [lindex $argv 0]
set file [open $netlist]
set text [read $file]
close $file

set total 0
set flops 0
array set by_unit {}
array set by_flavour {L 0 R 0 SL 0}
foreach {match master name} [regexp -all -inline -line {^\s*(\w+)\s+\\?(\S+)\s*\($} $text] {
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  set parts [lrange [split $name .] 0 end-1]
  set unit [expr {[llength $parts] ? [join [lrange $parts 0 1] .] : "(top)"}]
  incr by_unit($unit)
  incr by_flavour($flavour)
  incr total
  if {[regexp {^(DFF|SDF)} $master]} { incr flops }
}

puts [format "%-32s %8s" unit cells]
foreach unit [lsort -dictionary [array names by_unit]] {
  puts [format "%-32s %8d" $unit $by_unit($unit)]
}
puts [format "%-32s %8d" total $total]
puts [format "%-32s %8d" registers $flops]
foreach flavour {L R SL} {
  puts [format "%-32s %7.1f%%" "${flavour}VT share" [expr {$total ? 100.0 * $by_flavour($flavour) / $total : 0}]]
}
if {$total && $by_flavour(SL) > 0.25 * $total} {
  puts "FAIL: SLVT cells above 25%"
  exit 1
}
