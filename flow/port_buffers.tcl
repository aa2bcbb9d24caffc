# PORT BUFFERS
# Every input port must meet a buffer before any logic. Setup repair may take a port's buffer
# out where the port's path is short of time: in the final revision with the halt on frame
# error it took out the buffer of s_view_tvalid, which then drove an AND gate directly. buffer_ports leaves out ports that meet one buffer already, such as
# one that synthesis put there, and setup repair may take that buffer out as well. After
# buffer_ports, the placement stage lists every input port that meets one buffer alone, with
# the buffer's cell, in port_buffers.txt. After each setup repair, a stage puts a buffer of
# that cell back on every listed port that no longer meets one buffer alone, and keeps it from
# later repair. Where no buffer was taken out, the database is not changed.

proc write_port_buffer_list {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  set count 0
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      puts $out "[$bterm getName] $master"
      incr count
    }
  }
  close $out
  puts "port buffers: $count input ports meet one buffer, listed in $file"
}

proc restore_port_buffers {file} {
  set block [ord::get_db_block]
  set in [open $file r]
  set lines [split [string trim [read $in]] "\n"]
  close $in
  set restored 0
  foreach line $lines {
    lassign $line port master
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "port buffers: listed port $port is not in the block"
    }
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach iterm $iterms {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    regsub -all {[^A-Za-z0-9_]} $port _ base_name
    set inst [insert_buffer -net [$net getName] -buffer_cell $master -buffer_name port_buffer_$base_name]
    set name [expr {[string is list $inst] && [llength $inst] == 1 && [$block findInst $inst] ne "NULL" ? $inst : [get_full_name $inst]}]
    set_dont_touch $name
    puts "port buffers: $port met [join $loads { }]; $master $name put back"
    incr restored
  }
  puts "port buffers: [llength $lines] listed, $restored put back"
}
