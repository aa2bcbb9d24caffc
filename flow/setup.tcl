# TIMING VIEWS
# Standard cells first, since the first library sets the units (ps, fF). The stages from the
# clock tree on set both_corners and are timed at SS and FF, the macros' one view in both.
if {[info exists both_corners]} {
  define_corners slow fast
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
}

# WIRES
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# CELLS
set_dont_use $::env(DONT_USE)

set build $::env(BUILD_DIR)
set flow_dir $::env(FLOW_DIR)
