set ::clock_tree_built 1
source flow/corners.tcl
source flow/clock_tree.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# the start database as it stands
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

proc moved_cells {} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start $name] && [$inst getLocation] ne [lindex [dict get $::start $name] 1]} {
      lappend moved $name
    }
  }
  return $moved
}

read_spef [file rootname $::env(IN_DB)].spef
read_constraints
set setup_start [worst -max {slow shift_slow}]
set hold_start [worst -min {fast shift_fast}]

remove_fillers
global_route -start_incremental

# the changed registers' cones from the new netlist; edge nets map to the nets of the database
set net_of {}
set touched {}
set old_inputs {}
set added {}

# an input port feeds its own buffer alone, so the cones take the buffer's output
proc eco_port_net {bit port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco: no net on port $port"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "eco: port $port does not feed one buffer"
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  dict set ::net_of $bit $net
  dict set ::touched [$net getName] 1
}

proc eco_pin_net {bit name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: $name is not in the start database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $name/$pin has no net"
  }
  dict set ::net_of $bit [$iterm getNet]
  dict set ::touched [[$iterm getNet] getName] 1
}

proc eco_new_net {bit name} {
  set net [odb::dbNet_create $::block $name]
  dict set ::net_of $bit $net
  dict set ::touched $name 1
}

proc eco_cell {name master pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin bit} $pins {
    [$inst findITerm $pin] connect [dict get $::net_of $bit]
  }
  lappend ::added $inst
}

proc eco_register {name bit} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: register $name is not in the start database"
  }
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $::net_of $bit]
  lappend ::old_inputs [$old getName]
}

source $::env(ECO_CONES_TCL)
puts "eco: [llength $added] cells added on [llength $old_inputs] register inputs"

# gates that fed only the old inputs are swept
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set removed {}
set queue $old_inputs
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [net_loads $net] > 0} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  dict set touched [$net getName] 1
  if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
      lappend queue [$input getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] cells swept"

# new cells start at the mean of the cells they connect to
proc pin_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
      lassign [$peer getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr sum_x [$box xMin]
      incr sum_y [$box yMin]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set centre [pin_centre $inst]
    if {$centre ne {}} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}

# only new cells move
proc hold_start_cells {status} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus $status
      lappend held $inst
    }
  }
  return $held
}

proc release_cells {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc place_new_cells {} {
  set held [hold_start_cells LOCKED]
  detailed_placement
  release_cells $held
}
place_new_cells

# timing repair on the new logic alone, with the start extraction for the rest
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]] && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
read_spef [file rootname $::env(IN_DB)].spef
set setup_patched [worst -max {slow shift_slow}]
set hold_patched [worst -min {fast shift_fast}]
puts [format "eco: setup %.1f ps, hold %.1f ps before the patch; %.1f ps, %.1f ps with it, placed" \
  $setup_start $hold_start $setup_patched $hold_patched]
# repair legalizes what it sizes and would shift start cells beside it, so they are locked
set held [hold_start_cells LOCKED]
repair_design
repair_timing -setup -setup_margin $::env(ECO_PATCH_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_PATCH_HOLD_MARGIN)
release_cells $held
place_new_cells
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# new cells and nets, and every net whose pins changed, are routed again
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    lappend new_cells [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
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
puts "eco: [llength $new_cells] new cells, [dict size $touched] nets touched, $destroyed wires removed"
global_route -end_incremental

set held [hold_start_cells LOCKED]
detailed_route -output_drc $reports/7_1_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $::env(ROUTE_SEED) -verbose 1 {*}$::env(DETAIL_ROUTE_TOOL_ARGS)
release_cells $held

# no start cell may have moved
set moved [moved_cells]
if {[llength $moved] > 0} {
  error "eco: [llength $moved] start cells moved, such as [lindex $moved 0]"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set violations [drc_count $reports/7_1_drc.rpt]
set antennas [check_antennas -report_file $reports/7_1_antennas.rpt]

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def

# what the patch changed, for the record and the frozen check
set out [open $reports/7_1_changes.txt w]
foreach name [lsort $new_cells] {
  puts $out "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort $removed] {
  puts $out "removed $name"
}
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $out "rerouted $name"
  }
}
close $out

report_figures 7_1_patch [list cells_added [llength $new_cells] cells_removed [llength $removed] \
  nets_rerouted [dict size $touched] drc_violations $violations antenna_violations $antennas] 0

if {$violations > 0 || $antennas > 0} {
  error "eco: $violations violations, $antennas antenna violations left"
}
