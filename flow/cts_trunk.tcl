source flow/corners.tcl
source flow/clock_tree.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set planned {}

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc add_buffer {cell loads location name} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location $location \
    -buffer_name $name -net_name $name]
  [ord::get_db_block] findInst [get_full_name $buffer]
}

# root buffer under the clk_core pin
set port [$block findBTerm clk_core]
set port_box [$port getBBox]
set root_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y [expr {[microns [$core yMax]] - $::env(CLOCK_ROOT_DEPTH)}]
set loads [lmap iterm [input_loads [$port getNet]] { pin_name $iterm }]
set root [add_buffer $::env(CLOCK_ROOT_CELL) $loads [list $root_x $root_y] clock_root]
lappend planned $root

# The gates and the divider stay on the root net, so that clk_ctl starts early enough for its 420 ps
# budget. Every other clk_core register goes to the ungated branch.
set dividers [clock_source_registers]
set ungated {}
foreach iterm [input_loads [driven_net $root]] {
  set inst [$iterm getInst]
  if {[is_regional_gate $inst] || [$inst getName] in $dividers} continue
  lappend ungated [pin_name $iterm]
}
set location [list $root_x [expr {$root_y - 2 * $::env(CLOCK_ROOT_DEPTH)}]]
lappend planned [add_buffer $::env(CLOCK_TRUNK_CELL) $ungated $location clock_ungated]
puts [format "trunk: root at %.1f %.1f, %d ungated registers on their own branch" $root_x $root_y [llength $ungated]]

# trunk rule, double width and spacing
create_ndr -name clock_trunk -width [list $::env(CLOCK_TRUNK_NDR_LAYERS) *2] \
  -spacing [list $::env(CLOCK_TRUNK_NDR_LAYERS) *2]
set trunk_nets {}

# The gates move to the LVT cell, about 15 ps faster at the slow corner than the RVT one of the netlist.
# Each drives one buffer beside it, since a gate is too weak for a long wire. A trunked gate's buffer
# drives a chain east, then south, to the centroid of the gate's registers, where the last buffer, the
# tap, takes every load of the gate.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach gate [$block getInsts] {
  if {![is_regional_gate $gate]} continue
  $gate swapMaster $gate_master
  set gate_name [$gate getName]
  set branch [regsub {^u_gate_} [lindex [split $gate_name .] 0] {}]
  set loads [input_loads [driven_net $gate]]
  set names [lmap iterm $loads { pin_name $iterm }]
  lassign [centre $gate] gate_x gate_y

  if {$gate_name in $::env(CLOCK_TRUNK_GATES)} {
    set x_sum 0.0
    set y_sum 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set x_sum [expr {$x_sum + [microns $x]}]
      set y_sum [expr {$y_sum + [microns $y]}]
    }
    set target_x [expr {$x_sum / [llength $loads]}]
    set target_y [expr {$y_sum / [llength $loads]}]
    set across [expr {$target_x - $gate_x}]
    set down [expr {$target_y - $gate_y}]
    set length [expr {abs($across) + abs($down)}]
    set count [expr {max(1, int(ceil($length / $::env(CLOCK_TRUNK_STEP))))}]

    set next [add_buffer $::env(CLOCK_TRUNK_CELL) $names [list $target_x $target_y] clock_${branch}_tap]
    lappend planned $next
    for {set step [expr {$count - 1}]} {$step >= 1} {incr step -1} {
      set distance [expr {$length * $step / $count}]
      if {$distance <= abs($across)} {
        set location [list [expr {$gate_x + ($across < 0 ? -$distance : $distance)}] $gate_y]
      } else {
        set rest [expr {$distance - abs($across)}]
        set location [list $target_x [expr {$gate_y + ($down < 0 ? -$rest : $rest)}]]
      }
      set next [add_buffer $::env(CLOCK_TRUNK_CELL) [pin_name [$next findITerm A]] $location clock_${branch}_trunk]
      lappend planned $next
      lappend trunk_nets [driven_net $next]
    }
    set names [pin_name [$next findITerm A]]
    puts [format "trunk: %s from %.1f %.1f to %.1f %.1f, %.0f um in %d segments, %d loads" \
      $branch $gate_x $gate_y $target_x $target_y $length $count [llength $loads]]
  }

  set head [add_buffer $::env(CLOCK_TRUNK_CELL) $names [list $gate_x [expr {$gate_y - 1}]] clock_${branch}_head]
  lappend planned $head
  if {$gate_name in $::env(CLOCK_TRUNK_GATES)} {
    lappend trunk_nets [driven_net $head]
  }
}

foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# The stream valid masks' reset synchronizer takes the reset port over planned buffers of its own, so that
# an assertion reaches the east edge in time: through the repaired reset net it took 480 ps, and the masks
# must fall within the 443.9 ps that the reset bound leaves after the stream output delay.
proc from_port {net port} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

set reset_port [$block findBTerm $::env(STREAM_RESET_PORT)]
set reset_net [$reset_port getNet]
set reset_pins {}
foreach inst [$block getInsts] {
  if {![string match $::env(STREAM_RESET_SYNC) [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[from_port [$iterm getNet] $::env(STREAM_RESET_PORT)]} {
      lappend reset_pins $iterm
    }
  }
}
if {[llength $reset_pins] == 0} {
  error "trunk: no pin of $::env(STREAM_RESET_SYNC) takes $::env(STREAM_RESET_PORT)"
}
set x_sum 0.0
set y_sum 0.0
foreach iterm $reset_pins {
  lassign [$iterm getAvgXY] found x y
  set x_sum [expr {$x_sum + [microns $x]}]
  set y_sum [expr {$y_sum + [microns $y]}]
  $iterm disconnect
  $iterm connect $reset_net
}
set target_x [expr {$x_sum / [llength $reset_pins]}]
set target_y [expr {$y_sum / [llength $reset_pins]}]
set port_box [$reset_port getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

# North from the port to the height of the synchronizer, then east to it, in legs of equal length. The first
# buffer stands at the port, inside the core by the root depth, so that no repair buffer of the port's drive
# stands on the path (left to repair, a BUFx4f there took 43.6 ps in run release-8), and the last one drives
# the synchronizer's pins over the last leg itself, since a buffer beside them only adds its own delay.
set leg_up [expr {abs($target_y - $port_y)}]
set length [expr {$leg_up + abs($target_x - $port_x)}]
set count [expr {max(1, int(ceil($length / $::env(STREAM_RESET_STEP))))}]
set loads [lmap iterm $reset_pins { pin_name $iterm }]
for {set step [expr {$count - 1}]} {$step >= 0} {incr step -1} {
  set distance [expr {$length * $step / $count}]
  if {$step == 0} {
    set location [list $port_x [expr {$port_y + ($target_y < $port_y ? -$::env(CLOCK_ROOT_DEPTH) : $::env(CLOCK_ROOT_DEPTH))}]]
  } elseif {$distance <= $leg_up} {
    set location [list $port_x [expr {$port_y + ($target_y < $port_y ? -$distance : $distance)}]]
  } else {
    set rest [expr {$distance - $leg_up}]
    set location [list [expr {$port_x + ($target_x < $port_x ? -$rest : $rest)}] $target_y]
  }
  set next [add_buffer $::env(STREAM_RESET_CELL) $loads $location stream_reset_path]
  lappend planned $next
  set loads [pin_name [$next findITerm A]]
}
# the path's nets keep their planned buffers through repair
foreach inst $planned {
  if {[string match stream_reset_path* [$inst getName]]} {
    [driven_net $inst] setDoNotTouch 1
  }
}

# The synchronizer's output reaches the two masks through a few gates of the smallest size, whose slow
# edges cost some 100 ps; they take the strongest size of the same cell.
set pending {}
foreach iterm $reset_pins {
  lappend pending [driven_net [$iterm getInst]]
}
set sized {}
set seen {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  if {[llength [$net getBTerms]] > 0} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} continue
    foreach size $::env(STREAM_RESET_SIZES) {
      lassign [split $size :] from to
      if {[string match $from $master]} {
        set stronger [[ord::get_db] findMaster [regsub {x[0-9p]+_} $master "x${to}_"]]
        if {$stronger ne "NULL"} {
          $inst swapMaster $stronger
          lappend sized [$inst getName]
        }
        break
      }
    }
    lappend pending [driven_net $inst]
  }
}
puts "trunk: stream reset gates sized up: $sized"

puts [format "trunk: stream reset from %.1f %.1f to %.1f %.1f, %.0f um in %d buffers, %d pins" \
  $port_x $port_y $target_x $target_y $length $count [llength $reset_pins]]

# legal places, then fixed, so that later legalization and repair leave the structure alone
detailed_placement
foreach inst $planned {
  set_dont_touch [get_cells [$inst getName]]
  $inst setPlacementStatus FIRM
  lassign [centre $inst] x y
  puts [format "trunk: %-28s %-22s %7.1f %7.1f" [$inst getName] [[$inst getMaster] getName] $x $y]
}
check_placement
report_figures 4_1_trunk [list planned_buffers [llength $planned]] 0

write_db $::env(OUT_DB)
