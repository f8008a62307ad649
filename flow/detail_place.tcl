source flow/load.tcl
source flow/checks.tcl

# a buffer at every port, so that a port's drive and load meet one cell
buffer_ports

# The scan enable and the core reset reach every region. Each region gets its own buffer at the middle of
# its loads, and repair builds the tree inside the region below it, so that no branch crosses the die for
# a few pins. Placement left both nets alone.
source flow/region_trees.tcl
set block [ord::get_db_block]
unset_dont_touch [get_nets scan_en]
unset_dont_touch [get_nets [[core_reset_net] getName]]

# scan_en is under case analysis, which buffer_ports passes over, so its buffer goes in by hand
set port_buffer [insert_buffer -net [get_nets scan_en] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_buffer \
  -net_name scan_en_buffered]
plan_region_tree [output_net [$block findInst [get_full_name $port_buffer]]] scan_en_region
plan_region_tree [core_reset_net] core_reset_region

# slew, capacitance and fanout, the trees in each region among them
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
check_all 1

estimate_parasitics -placement
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
report_design_area
report_design_area > $reports/area.rpt
report_checks -path_delay max -group_path_count 1 -format end > $reports/setup_by_clock.rpt
report_checks -path_delay max -path_group clk_core -digits 1 > $reports/setup_clk_core.rpt
report_worst_slack -max > $reports/worst_slack.rpt
report_tns > $reports/tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules.rpt
report_cell_usage > $reports/cells.rpt

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
write_verilog [file rootname $::env(OUT_DB)].v
