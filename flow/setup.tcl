# TIMING VIEWS
# Standard cells first, since the first library sets the units (ps, fF).
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

# WIRES
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# CELLS
set_dont_use $::env(DONT_USE)

set build $::env(BUILD_DIR)
set flow_dir $::env(FLOW_DIR)
