set design $::env(DESIGN)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries, the flavour of flops and clock buffers first and the macros last
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

set parameters {}
if {$::env(HIST_BINS) ne ""} {
  set parameters [list -parameter HIST_BINS=$::env(HIST_BINS)]
}
read_rtl -top $design -include rtl {*}$parameters {*}$::env(RTL_FILES)

# registers keep their names and polarity so that equivalence and the scan swap can find them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# local clock gates below the regional ones, as in the release synthesis
set_clock_gating -cells $::env(LOCAL_GATE_CELL) -min_bits $::env(LOCAL_GATE_MIN_BITS) \
  -max_bits $::env(LOCAL_GATE_MAX_BITS) -except $::env(LOCAL_GATE_EXCEPT)

# The reference run repeats the release synthesis and records its choices. The patched RTL is then built
# like it, so that the unchanged logic keeps the structure of the release layout and proves against it.
if {$::env(ECO_SYNTH_MODE) eq "reference"} {
  synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
  report_choices > $out/choices.txt
} else {
  synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages -like $::env(ECO_SYNTH_CHOICES) -seed $::env(ECO_SYNTH_SEED)
}

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/$design.v

# cells and area by instance of the top
array set count {}
array set area {}
foreach cell [get_cells *] {
  set path [split [get_full_name $cell] .]
  if {[llength $path] == 1} {
    set unit top
  } elseif {[string match g_* [lindex $path 0]]} {
    set unit [join [lrange $path 0 1] .]
  } else {
    set unit [lindex $path 0]
  }
  if {![info exists count($unit)]} {
    set count($unit) 0
    set area($unit) 0.0
  }
  incr count($unit)
  set area($unit) [expr {$area($unit) + [get_property $cell area]}]
}
set report [open $out/units.rpt w]
puts $report [format "%-24s %8s %12s" unit cells area_um2]
foreach unit [lsort [array names count]] {
  puts $report [format "%-24s %8d %12.1f" $unit $count($unit) $area($unit)]
}
close $report
