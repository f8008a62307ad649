# The stand-alone SDC of one mode, written by the timer once the tree is built, with the port
# delays referred to the clock pins that the constraints pick on this layout.
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_spef $::env(IN_SPEF)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $::env(OUT_SDC)
