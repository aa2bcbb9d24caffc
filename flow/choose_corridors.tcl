lassign $argv profile output

# Column demand from a global route without corridors, one line per 1% of the core width.
set demand {}
set file [open $profile]
foreach line [split [string trim [read $file]] "\n"] {
  lappend demand [lindex $line 1]
}
close $file
set columns [llength $demand]

# Four corridors of a twelfth of the core width each, a third in all, are taken one after
# the other where the summed demand under them is least. They keep 2% of the width from the
# core edges and from each other, so that the block's own vertical wires still pass.
set count 4
set width [expr {1.0 / 12}]
set span [expr {int(ceil($width * $columns))}]
set gap 2
set taken [lrepeat $columns 0]
set corridors {}
for {set corridor 0} {$corridor < $count} {incr corridor} {
  set best ""
  for {set first $gap} {$first + $span + $gap <= $columns} {incr first} {
    set free 1
    set sum 0.0
    for {set column [expr {$first - $gap}]} {$column < $first + $span + $gap} {incr column} {
      if {[lindex $taken $column]} { set free 0 }
    }
    if {!$free} continue
    for {set column $first} {$column < $first + $span} {incr column} {
      set sum [expr {$sum + [lindex $demand $column]}]
    }
    if {$best eq "" || $sum < [lindex $best 1]} { set best [list $first $sum] }
  }
  lassign $best first
  for {set column $first} {$column < $first + $span} {incr column} {
    lset taken $column 1
  }
  set left [expr {($first + ($span - $width * $columns) / 2.0) / $columns}]
  lappend corridors [list [format %.4f $left] [format %.4f [expr {$left + $width}]]]
}

set file [open $output w]
puts $file "set corridors {"
foreach corridor [lsort -real -index 0 $corridors] {
  puts $file "  {$corridor}"
}
puts $file "}"
close $file
