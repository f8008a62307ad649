set ::clock_tree_built 1
source flow/corners.tcl
source flow/clock_tree.tcl

set reports $::env(STAGE_DIR)/reports

# The router stops with an error only where tracks run out. Overflow is counted against the adjusted
# capacity, from its congestion report, and judged below.
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
lassign [route_overflow $reports/5_1_congestion.rpt] overflow edges
estimate_parasitics -global_routing
read_constraints
check_shift_endpoints
puts "global route: overflow of $overflow tracks on $edges gcell edges"
puts "global route: setup [format %.1f [worst -max {slow shift_slow}]] ps, hold [format %.1f [worst -min {fast shift_fast}]] ps"

# what the routes cost against the placement estimates, with the tree stage's margins
global_route -start_incremental
repair_design_counted
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_TOOL_ARGS)
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing

# The kit has no antenna rules, so this finds nothing on ASAP7. It stays as a check in case the
# technology LEF gains them.
set antennas [check_antennas -report_file $reports/5_1_antennas.rpt]

report_checks -path_delay max -scene slow -group_path_count 1 -format end > $reports/5_1_setup_by_clock.rpt
report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/5_1_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/5_1_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_design_rules.rpt
report_branches $reports/5_1_clock_branches.rpt
report_figures 5_1_global_route [list overflow_tracks $overflow overflow_edges $edges antenna_violations $antennas]

if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT) || $antennas > 0} {
  error "global route: overflow of $overflow tracks, $antennas antenna violations"
}
write_guides $::env(STAGE_DIR)/5_1_global_route.guide
write_db $::env(OUT_DB)
