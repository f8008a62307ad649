set ::clock_tree_built 1
source flow/corners.tcl
source flow/clock_tree.tcl

set reports $::env(STAGE_DIR)/reports
set base [file rootname $::env(OUT_DB)]

write_db $::env(OUT_DB)
write_def $base.def

check_placement
drt::check_drc -output_file $reports/6_drc.rpt
set violations [drc_count $reports/6_drc.rpt]
set antennas [check_antennas -report_file $reports/6_antennas.rpt]

# the extraction of the same layout, written after the ECO
read_spef [file rootname $::env(IN_DB)].spef
read_constraints
check_shift_endpoints

report_checks -path_delay max -scene slow -group_path_count 1 -format end > $reports/6_setup_by_clock.rpt
report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/6_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/6_hold.rpt
report_checks -path_delay min -scene shift_fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/6_shift_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_design_rules.rpt
report_clock_skew > $reports/6_clock_skew.rpt
report_clock_latency > $reports/6_clock_latency.rpt
report_branches $reports/6_clock_branches.rpt
puts [exec cat $reports/6_clock_branches.rpt]

set shift [list shift_setup_wns_ps [format %.1f [worst_slack -max -scene shift_slow]] \
  shift_hold_wns_ps [format %.1f [worst_slack -min -scene shift_fast]]]
report_figures 6_final [list {*}$shift drc_violations $violations antenna_violations $antennas]

if {$violations > 0 || $antennas > 0} {
  error "final: $violations violations, $antennas antenna violations"
}
