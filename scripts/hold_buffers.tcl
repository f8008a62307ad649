proc fail {message} {
  puts "hold buffers: FAIL $message"
  exit 1
}

if {![info exists ::env(OUT_PREFIX)] || $::env(OUT_PREFIX) eq ""} {
  fail "OUT_PREFIX is not set"
}
set layout [expr {[info exists ::env(IN_DB)] && $::env(IN_DB) ne "" ? $::env(IN_DB) : ""}]
if {$layout eq "" && [info exists ::env(IN_DEF)]} {
  set layout $::env(IN_DEF)
}
set spef [expr {[info exists ::env(IN_SPEF)] ? $::env(IN_SPEF) : ""}]
set timing [expr {$spef ne ""}]
if {$layout eq ""} {
  fail "neither IN_DB nor IN_DEF is set"
}
set needed {}
if {[file extension $layout] ne ".odb"} {
  lappend needed TECH_LEF CELL_LEFS MACRO_LEFS
}
if {$timing} {
  lappend needed HOLD_LIB_FILES MACRO_LIBS SDC_FILE CLOCK_REGIONAL_GATES
}
foreach name $needed {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $layout $spef] {
  if {![file exists $path]} {
    fail "no file $path"
  }
}

# one corner's views, then the layout
set loaded [catch {
  if {$timing} {
    foreach lib [concat $::env(HOLD_LIB_FILES) $::env(MACRO_LIBS)] {
      read_liberty $lib
    }
  }
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    read_def $layout
  }
} message]
if {$loaded} {
  fail "cannot read $layout: $message"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  string map {\\ {}} $name
}

# hold cells, as the repair names them
set hold_cells {}
set out [open $::env(OUT_PREFIX).cells.tsv w]
puts $out "instance\tmaster"
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  lappend hold_cells $inst
  puts $out "[plain [$inst getName]]\t[[$inst getMaster] getName]"
}
close $out
puts "hold buffers: [llength $hold_cells] hold cells in [file tail $layout]"
if {!$timing} {
  exit 0
}

# Only the functional mode is timed, because a shift-mode session of this timer gives the registers behind
# clock gates other clock arrivals than the sign-off command does. The scan flops check SI whatever SE
# holds, and both modes share the clock network, so the scan inputs get the hold checks of the shift mode.
set loaded [catch {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
} message]
if {$loaded} {
  fail "cannot time $layout: $message"
}
puts "hold buffers: worst hold slack [format %.2f [worst_slack -min]] ps"

# timer objects and kinds of the endpoints, by name
set pin_of {}
set kind_of {}
proc endpoint {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  set name [get_full_name $pin]
  if {![dict exists $::kind_of $name]} {
    dict set ::pin_of $name $pin
    dict set ::kind_of $name [endpoint_kind $iterm]
  }
  return $name
}

proc is_endpoint {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]}
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# register, macro and port pins in the fan-out of a net through combinational cells, and the hold cells
# on the way
set fanout_of {}
proc fanout {net} {
  if {[dict exists $::fanout_of $net]} {
    return [dict get $::fanout_of $net]
  }
  set ends {}
  set later {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_endpoint $inst]} {
      lappend ends [endpoint $iterm]
      continue
    }
    if {[string match hold* [$inst getName]]} {
      lappend later [plain [$inst getName]]
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [fanout [$output getNet]] more_ends more_later
        lappend ends {*}$more_ends
        lappend later {*}$more_later
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set name [plain [$bterm getName]]
      dict set ::pin_of $name [get_ports $name]
      dict set ::kind_of $name port
      lappend ends $name
    }
  }
  set found [list [lsort -unique $ends] [lsort -unique $later]]
  dict set ::fanout_of $net $found
  return $found
}

proc endpoint_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return sram
  } elseif {[string match ICG* [$master getName]]} {
    return enable
  } elseif {$name eq "SI"} {
    return scan
  } elseif {$name eq "D"} {
    return data
  }
  return "other:$name"
}

# each hold cell's delay, the worst slack through it, and what it feeds
set out [open $::env(OUT_PREFIX).buffers.tsv w]
puts $out "instance\tslack_ps\tdelay_ps\tendpoints\tlater"
foreach inst $hold_cells {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input [sta::db_to_sta_pin $iterm]
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$input eq "" || $output eq ""} {
    fail "hold cell [plain [$inst getName]] is not connected"
  }
  set delay 0.0
  foreach edge {rise fall} {
    set delay [expr {max($delay, [get_property [sta::db_to_sta_pin $output] arrival_min_$edge] \
      - [get_property $input arrival_min_$edge])}]
  }
  lassign [fanout [$output getNet]] ends later
  set slack [get_property [sta::db_to_sta_pin $output] slack_min]
  puts $out [join [list [plain [$inst getName]] [format %.3f $slack] [format %.3f $delay] [join $ends " "] [join $later " "]] \t]
}
close $out

# local and regional clock gate above a clock net, through buffers and inverters
set gates_of {}
proc gates_above {net} {
  if {[dict exists $::gates_of $net]} {
    return [dict get $::gates_of $net]
  }
  set found [list none none]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set inputs [input_nets $inst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set clock_net [[$inst findITerm CLK] getNet]
      if {[string match $::env(CLOCK_REGIONAL_GATES) [$inst getName]]} {
        set found [list none [plain [$inst getName]]]
      } elseif {$clock_net ne "NULL"} {
        set found [list [plain [$inst getName]] [lindex [gates_above $clock_net] 1]]
      }
    } elseif {[llength $inputs] == 1} {
      set found [gates_above [lindex $inputs 0]]
    }
  }
  dict set ::gates_of $net $found
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Every chain link, from the scan input back through buffers and inverters to the register or port
# that launches it.
set rising {}
foreach pin [all_registers -rise_clock [all_clocks] -clock_pins] {
  dict set rising [get_full_name $pin] 1
}
proc clock_arrival {inst side} {
  set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
  set edge [expr {[dict exists $::rising [get_full_name $pin]] ? "rise" : "fall"}]
  get_property $pin arrival_${side}_$edge
}
proc clock_side {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return [list - none none]
  }
  list [plain [$net getName]] {*}[gates_above $net]
}

set links {}
foreach pin [get_pins -hierarchical */SI] {
  set iterm [sta::sta_to_db_pin $pin]
  set capture [$iterm getInst]
  if {![[$capture getMaster] isSequential]} continue
  endpoint $iterm
  set net [$iterm getNet]
  set holds {}
  set launch ""
  set kind logic
  while {$net ne "NULL" && $launch eq ""} {
    if {[llength [$net getBTerms]] > 0} {
      set launch [[lindex [$net getBTerms] 0] getName]
      set kind port
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    set inputs [input_nets $driver]
    if {[[$driver getMaster] isSequential]} {
      set launch $driver
      set kind register
    } elseif {[llength $inputs] == 1 && ![is_endpoint $driver]} {
      if {[string match hold* [$driver getName]]} {
        lappend holds [plain [$driver getName]]
      }
      set net [lindex $inputs 0]
    } else {
      set launch [plain [$driver getName]]
      set kind [expr {[llength $inputs] == 0 ? "constant" : "logic"}]
    }
  }
  set capture_side [clock_side $capture]
  if {$kind eq "register"} {
    set launch_side [clock_side $launch]
    lassign [centre $launch] x0 y0
    lassign [centre $capture] x1 y1
    set distance [format %.2f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    set early [clock_arrival $launch min]
    set launch_inst $launch
    set launch [plain [$launch getName]]
  } else {
    set launch_side [list - none none]
    set distance -
    set early ""
    set launch_inst ""
  }
  dict set links [get_full_name $pin] [list $launch $kind {*}$launch_side {*}$capture_side $distance $early \
    [join $holds " "] $launch_inst $capture]
}

# worst hold path of every endpoint, with the delay of each hold cell on it
set paths [sta::find_timing_paths -path_delay min -to [dict values $pin_of] -group_path_count 100000000 -endpoint_path_count 1]
set out [open $::env(OUT_PREFIX).endpoints.tsv w]
puts $out "pin\tkind\tclock\tslack_ps\tholds"
set timed {}
foreach path $paths {
  set pin [get_full_name [$path pin]]
  dict set timed $pin $path
  set arrivals {}
  foreach point [$path points] {
    dict set arrivals [get_full_name [$point pin]] [expr {[$point arrival] * 1e12}]
  }
  set holds {}
  dict for {name arrival} $arrivals {
    if {[regexp {^(hold[^/]*)/Y$} $name -> cell] && [dict exists $arrivals $cell/A]} {
      lappend holds "$cell:[format %.3f [expr {$arrival - [dict get $arrivals $cell/A]}]]"
    }
  }
  set clock [expr {[$path target_clk] eq "NULL" ? "-" : [get_name [$path target_clk]]}]
  puts $out [join [list $pin [dict get $kind_of $pin] $clock [format %.3f [expr {[$path slack] * 1e12}]] [join $holds " "]] \t]
}
dict for {pin kind} $kind_of {
  if {![dict exists $timed $pin]} {
    puts $out [join [list $pin $kind - - ""] \t]
  }
}
close $out

# The skew of a link is the capture clock's late arrival, less the common path credit, less the launch
# clock's early arrival, as the hold check takes it with the derates.
set rows {}
dict for {pin link} $links {
  lassign $link launch kind launch_leaf launch_local launch_regional capture_leaf capture_local capture_regional \
    distance early holds launch_inst capture_inst
  set skew -
  set slack -
  if {[dict exists $timed $pin]} {
    set path [dict get $timed $pin]
    set slack [format %.3f [expr {[$path slack] * 1e12}]]
    if {$early ne ""} {
      set skew [format %.3f [expr {([$path target_clk_arrival] + [$path crpr]) * 1e12 - $early}]]
    }
  }
  lappend rows [list $pin $launch $kind $launch_leaf $launch_local $launch_regional $capture_leaf $capture_local \
    $capture_regional $distance $skew $slack $holds] $launch_inst $capture_inst
}

# The arrivals of the two clock pins are taken late and without derates, as the clock report takes them,
# so that their difference is that of the tree alone.
unset_timing_derate
set out [open $::env(OUT_PREFIX).links.tsv w]
puts $out [join {pin launch launch_kind launch_leaf launch_local launch_regional capture_leaf capture_local capture_regional \
  distance_um skew_ps slack_ps holds launch_arrival_ps capture_arrival_ps} \t]
foreach {row launch_inst capture_inst} $rows {
  set arrivals [list - [format %.3f [clock_arrival $capture_inst max]]]
  if {$launch_inst ne ""} {
    lset arrivals 0 [format %.3f [clock_arrival $launch_inst max]]
  }
  puts $out [join [concat $row $arrivals] \t]
}
close $out
puts "hold buffers: [dict size $kind_of] endpoints, [dict size $timed] with a hold path, [dict size $links] chain links"
