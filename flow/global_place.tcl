source flow/load.tcl
source flow/checks.tcl
source flow/region_trees.tcl

# the scan enable and core reset trees are planned by region after placement
set_dont_touch [get_nets scan_en]
set_dont_touch [get_nets [[core_reset_net] getName]]

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
check_all 0

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
write_verilog [file rootname $::env(OUT_DB)].v
