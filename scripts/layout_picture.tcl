# Reads the placed or routed DEF and writes a PNG of the whole block.
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(DEF)

save_image -width 900 $env(PICTURE)
