# Writes the Verilog netlist of a placed or routed DEF.
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(DEF)
write_verilog $env(NETLIST_OUT)
