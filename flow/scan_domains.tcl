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

# Spare flops stay off the clocks and the chains until a change uses them.
set unclocked [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] &&
    ![dict exists $domain [$inst getName]] ? [$inst getName] : [continue]}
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
set core_flops [lsort [lmap {name clock} $domain { expr {$clock eq "clk" ? $name : [continue]} }]]
set fabric_flops [lsort [lmap {name clock} $domain { expr {$clock eq "hclk" ? $name : [continue]} }]]

# Rotates a chain until it does not end on a synchroniser's first stage.
proc safe_end {flops} {
  global first_stages
  while {[lindex $flops end] in $first_stages} {
    set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
  }
  return $flops
}
