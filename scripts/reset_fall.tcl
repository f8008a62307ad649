# The reset ports gate the ready and valid outputs through the synchronizers' set pins, whose arcs the
# timer leaves out unless asked.
set sta_preset_clear_arcs_enabled 1

foreach lib [concat $::env(SDF_LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IN_DEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(IN_SPEF)

# fall of each gated output after its reset port, from the port's own edge
set out [open $::env(REPORT) w]
puts $out [format "%-12s %-14s %10s" port output fall_ns]
set worst 0.0
foreach {port outputs} {
  rst_core_n {down_tvalid up_tvalid s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}
  rst_ctl_n {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}
} {
  set_input_delay 0 [get_ports $port]
  foreach output $outputs {
    set late [find_timing_paths -fall_from [get_ports $port] -fall_to [get_ports $output] -path_delay max -unconstrained]
    if {[llength $late] == 0} {
      error "reset fall: no path from $port to $output"
    }
    set max [expr {[get_property [lindex $late 0] arrival] / 1000.0}]
    set worst [expr {max($worst, $max)}]
    puts $out [format "%-12s %-14s %10.3f" $port $output $max]
  }
}
puts $out [format "latest fall %.3f ns at %s, bound %.3f ns" $worst $::env(SDF_CORNER) $::env(RESET_FALL_BOUND)]
close $out
puts [exec cat $::env(REPORT)]
if {$worst > $::env(RESET_FALL_BOUND)} {
  error "reset fall: $worst ns is over the bound of $::env(RESET_FALL_BOUND) ns"
}
