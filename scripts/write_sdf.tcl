# one corner a session, so that every arc comes from its own libraries
# The reset synchronizers' asynchronous set arcs are timed too, or the SDF would give them no delay.
set sta_preset_clear_arcs_enabled 1

foreach lib [concat $::env(SDF_LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IN_DEF)

# driving cells and port loads set the slews and delays of the first and last stages
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(IN_SPEF)

# Interconnect delays go to the load pins as INTERCONNECT entries, so the simulator needs no port wires.
write_sdf -divider . -digits 4 -no_timestamp $::env(OUT_SDF)

set sdf [open $::env(OUT_SDF)]
set cells 0
set paths 0
set checks 0
set wires 0
while {[gets $sdf line] >= 0} {
  switch -regexp -- $line {
    {^\s*\(CELLTYPE } { incr cells }
    {^\s*\(IOPATH } { incr paths }
    {^\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH) } { incr checks }
    {^\s*\(INTERCONNECT } { incr wires }
  }
}
close $sdf
puts "sdf $::env(SDF_CORNER): $cells cells, $paths paths, $checks checks, $wires interconnects"
