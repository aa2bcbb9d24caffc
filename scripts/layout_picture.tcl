# Reads the placed or routed DEF and writes a PNG of the whole block.
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(DEF)

# The supply mesh hides the cells at this size, so it is left out of the picture only.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

save_image -width 600 $env(PICTURE)
