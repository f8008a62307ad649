set ::clock_tree_built 1
source flow/corners.tcl
source flow/clock_tree.tcl

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports

# Parasitics come from the extraction of the routed DEF, by the extractor that sign-off uses. This
# router's own extraction gives clock nets under a non-default rule almost no capacitance, which put
# the trunked branches 80 ps early, and extracting here would also drop the router's patches.
read_spef [file rootname $::env(IN_DB)].spef
read_constraints
check_shift_endpoints

proc design_rule_misses {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  regexp -all {VIOLATED} $text
}

proc branch_spread {} {
  set means {}
  foreach branch [balanced_branches] {
    lappend means [branch_mean [lindex [branch_chain [lindex $branch 1]] 0]]
  }
  expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}
}

set setup [worst -max {slow shift_slow}]
set hold [worst -min {fast shift_fast}]
set rules [design_rule_misses]
set spread [branch_spread]
set late [outlying_gates [late_gates $::env(CLOCK_GATE_LATEST)] $::env(CLOCK_GATE_SPREAD)]
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d design rule misses, branch means %.1f ps apart, %d local gates late, %d of them outlying" \
  $setup $hold $rules $spread [llength [late_gates $::env(CLOCK_GATE_LATEST)]] [llength $late]]
report_figures 5_3_before [list design_rule_misses $rules branch_spread_ps [format %.1f $spread]]

if {$setup < 0 || $hold < 0 || $rules > 0 || $spread > $::env(CLOCK_PAD_TOLERANCE) || [llength $late] > 0} {
  # every cell as it stands, and the nets on its pins
  set before {}
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }

  remove_fillers
  global_route -start_incremental
  set pads [pad_branches 1 $::env(CLOCK_PAD_TOLERANCE) 1]
  puts "eco: $pads pad buffers"
  puts "eco: [early_gates [outlying_gates [late_gates $::env(CLOCK_GATE_LATEST)] $::env(CLOCK_GATE_SPREAD)]] local gates moved up their tree"
  repair_design_counted
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_TOOL_ARGS)

  # only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # nets whose pins changed or moved lose their wires and are routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location nets
      set now {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend now [[$iterm getNet] getName]
        }
      }
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $nets eq $now} continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
      foreach net [lindex $entry 2] {
        dict set touched $net 1
      }
    }
  }
  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: [dict size $touched] nets touched, $destroyed wires removed"
  global_route -end_incremental

  detailed_route -output_drc $reports/5_3_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $::env(ROUTE_SEED) -verbose 1 {*}$::env(DETAIL_ROUTE_TOOL_ARGS)
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  set violations [drc_count $reports/5_3_drc.rpt]
} else {
  puts "eco: nothing to repair"
  set violations 0
}

set antennas [check_antennas -report_file $reports/5_3_antennas.rpt]
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def

# timing after the ECO is reported by the final stage, on the new extraction
report_figures 5_3_eco [list drc_violations $violations antenna_violations $antennas] 0

if {$violations > 0 || $antennas > 0} {
  error "eco: $violations violations, $antennas antenna violations left"
}
