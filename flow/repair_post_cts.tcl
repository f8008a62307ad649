set ::clock_tree_built 1
source flow/corners.tcl
source flow/clock_tree.tcl

set reports $::env(STAGE_DIR)/reports

global_route -allow_congestion
estimate_parasitics -global_routing
read_constraints
check_shift_endpoints
puts "repair: before, setup [format %.1f [worst -max {slow shift_slow}]] ps, hold [format %.1f [worst -min {fast shift_fast}]] ps"

# slew, capacitance and fanout first, then setup at the slow corner and hold at the fast one
repair_design_counted
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_TOOL_ARGS)

global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing

report_checks -path_delay max -scene slow -group_path_count 1 -format end > $reports/4_3_setup_by_clock.rpt
report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/4_3_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/4_3_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_3_design_rules.rpt
report_branches $reports/4_3_clock_branches.rpt
report_design_area
report_figures 4_3_repair

write_db $::env(OUT_DB)
