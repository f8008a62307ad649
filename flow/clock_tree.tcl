proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc lib_cell {inst} {
  lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0
}

# An integrated clock gate is the sequential cell whose output Liberty gives no function.
proc is_clock_gate {inst} {
  set master [$inst getMaster]
  set cell [lib_cell $inst]
  if {![$master isSequential] || [$master isBlock] || $cell eq ""} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "OUTPUT"} continue
    set port [$cell find_liberty_port [$mterm getName]]
    if {$port ne "NULL" && [$port function] eq ""} {
      return 1
    }
  }
  return 0
}

# The seven regional gates are placed by name on the trunk; every other clock gate is a local one below
# a regional gate or on an ungated branch.
proc is_regional_gate {inst} {
  expr {[is_clock_gate $inst] && [string match $::env(CLOCK_REGIONAL_GATES) [$inst getName]]}
}

# the clock pin of a register or macro, the end of a tree
proc is_clock_sink {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ([$master isSequential] || [$master isBlock])
    && ![is_clock_gate $inst]}
}

# the output of a buffer, inverter or clock gate that carries the clock on
proc clock_output {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [is_clock_sink $iterm]} {
    return NULL
  }
  set outputs {}
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      lappend outputs $pin
    }
  }
  if {[llength $outputs] != 1} {
    return NULL
  }
  set cell [lib_cell $inst]
  if {$cell eq ""} {
    return NULL
  }
  if {[$cell is_buffer] || [$cell is_inverter] || [is_clock_gate $inst]} {
    return [lindex $outputs 0]
  }
  return NULL
}

# sinks below a net, through buffers, inverters and, with gates set, clock gates
proc clock_sinks {net {gates 1}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_clock_sink $iterm]} {
      lappend found $iterm
      continue
    }
    if {!$gates && [is_clock_gate [$iterm getInst]]} continue
    set output [clock_output $iterm]
    if {$output ne "NULL"} {
      lappend found {*}[clock_sinks [$output getNet] $gates]
    }
  }
  return $found
}

# nets below a net that drive sinks directly
proc leaf_nets {net} {
  set found {}
  set direct 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_clock_sink $iterm]} {
      set direct 1
      continue
    }
    if {[is_clock_gate [$iterm getInst]]} continue
    set output [clock_output $iterm]
    if {$output ne "NULL"} {
      lappend found {*}[leaf_nets [$output getNet]]
    }
  }
  if {$direct} {
    lappend found $net
  }
  return $found
}

# the registers that generated clocks start from, back through buffers and inverters
proc clock_source_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[$source is_top_level_port]} continue
      set inst [[$block findITerm [get_full_name $source]] getInst]
      while {![[$inst getMaster] isSequential]} {
        set driver NULL
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            foreach pin [[$iterm getNet] getITerms] {
              if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
              }
            }
          }
        }
        if {$driver eq "NULL"} break
        set inst $driver
      }
      lappend found [$inst getName]
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# latest rising arrival at each sink, in ps, at the slow corner
proc sink_latencies {iterms} {
  set times {}
  foreach iterm $iterms {
    set pin [get_pins -quiet [pin_name $iterm]]
    if {[llength $pin] == 0} continue
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && $time < 1e9} {
      lappend times $time
    }
  }
  return $times
}

proc statistics {times} {
  if {[llength $times] == 0} {
    return {0 0 0 0 0}
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [llength $times] $low $mean $high [expr {$high - $low}]
}

# the regional gates, each with the net it drives
proc clock_branches {} {
  set branches {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
    if {![is_regional_gate $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend branches [list [$inst getName] clk_core [$iterm getNet]]
      }
    }
  }
  return $branches
}

# pads carry this name, so that a later stage finds them again
set ::clock_pad_name clock_pad

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Down a chain of single buffers, from the start of a branch to the net where its tree fans out. Gives
# that net, the pads on the way, and the net after the planned buffers, where pads go in.
proc branch_chain {net} {
  set pads {}
  set entry ""
  while {1} {
    set loads [input_loads $net]
    if {[llength $loads] != 1 || [is_clock_gate [[lindex $loads 0] getInst]]} break
    set output [clock_output [lindex $loads 0]]
    if {$output eq "NULL"} break
    set inst [[lindex $loads 0] getInst]
    if {$entry eq "" && ![$inst isDoNotTouch]} {
      set entry $net
    }
    if {[string match $::clock_pad_name* [$inst getName]]} {
      lappend pads $inst
    }
    set net [$output getNet]
  }
  if {$entry eq ""} {
    set entry $net
  }
  list $net $pads $entry
}

# The branches that are balanced against each other, by name and start net: one behind each gate, the
# ungated registers beside the gates, and each generated clock.
proc balanced_branches {} {
  set block [ord::get_db_block]
  set branches {}
  set roots {}
  foreach branch [clock_branches] {
    lassign $branch name clock net
    lappend branches [list $name $net]
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        dict set roots [[$iterm getNet] getName] 1
      }
    }
  }
  foreach root [dict keys $roots] {
    foreach iterm [input_loads [$block findNet $root]] {
      if {[is_regional_gate [$iterm getInst]] || [is_clock_sink $iterm]} continue
      set output [clock_output $iterm]
      if {$output ne "NULL"} {
        lappend branches [list [[$iterm getInst] getName] [$output getNet]]
      }
    }
  }
  foreach clock [all_clocks] {
    if {![$clock is_generated]} continue
    foreach source [get_property $clock sources] {
      lappend branches [list [get_name $clock] [[$block findITerm [get_full_name $source]] getNet]]
    }
  }
  return $branches
}

proc branch_mean {net} {
  lindex [statistics [sink_latencies [registers_only [clock_sinks $net]]]] 2
}

# Pads go in after the planned buffers of a branch and ahead of its tree, so the whole branch moves
# together. The target is the latest branch without pads, as measured in the first round. Branches short
# of it get pads, and with removal allowed, those past it lose some. Later rounds measure again, with the
# delay that a pad was seen to add.
proc pad_branches {rounds tolerance remove {update {}}} {
  set pad_delay $::env(CLOCK_PAD_DELAY)
  set changed 0
  for {set round 0} {$round < $rounds} {incr round} {
    set measured {}
    foreach branch [balanced_branches] {
      lassign $branch name start
      lassign [branch_chain $start] top pads entry
      lappend measured [list $name $top $pads [branch_mean $top] $entry]
      if {[llength $pads] > 0} {
        set pad [lindex $pads 0]
        set input [get_pins [$pad getName]/A]
        set output [get_pins [$pad getName]/Y]
        set pad_delay [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
      }
    }
    if {$round == 0} {
      set natural {}
      foreach entry $measured {
        if {[llength [lindex $entry 2]] == 0} {
          lappend natural [lindex $entry 3]
        }
      }
      if {[llength $natural] == 0} {
        set natural [lmap entry $measured { lindex $entry 3 }]
      }
      set target [tcl::mathfunc::max {*}$natural]
      puts [format "clock balance: target %.1f ps, pads of %.1f ps" $target $pad_delay]
    }
    set edits 0
    foreach entry $measured {
      lassign $entry name top pads mean head
      set short [expr {$target - $mean}]
      set count [expr {int(floor(abs($short) / $pad_delay + 0.5))}]
      puts [format "clock balance: round %d, %-28s mean %6.1f ps, %6.1f ps short, %d pads" \
        $round $name $mean $short [llength $pads]]
      if {abs($short) <= $tolerance || $count == 0} continue
      if {$short > 0} {
        for {set index 0} {$index < $count} {incr index} {
          set loads [lmap iterm [input_loads $head] { pin_name $iterm }]
          insert_buffer -buffer_cell $::env(CLOCK_PAD_CELL) -load_pins [get_pins $loads] \
            -buffer_name $::clock_pad_name -net_name $::clock_pad_name
        }
        incr edits $count
      } elseif {$remove && [llength $pads] > 0} {
        set count [expr {min($count, [llength $pads])}]
        remove_buffers [get_cells [lmap pad [lrange $pads end-[expr {$count - 1}] end] { $pad getName }]]
        incr edits $count
      }
    }
    if {$edits == 0} break
    incr changed $edits
    if {$update ne ""} {
      uplevel #0 $update
    }
  }

  # A pad moves a branch by a whole pad delay, which can leave it further from the target than the
  # tolerance on either side. The last pad of such a branch takes the size that brings it nearest.
  foreach branch [balanced_branches] {
    lassign [branch_chain [lindex $branch 1]] top pads entry
    if {[llength $pads] == 0} continue
    set pad [lindex $pads end]
    set best [[$pad getMaster] getName]
    set best_miss [expr {abs($target - [branch_mean $top])}]
    if {$best_miss <= $tolerance} continue
    foreach cell $::env(CLOCK_PAD_TRIM_CELLS) {
      replace_cell [$pad getName] $cell
      set miss [expr {abs($target - [branch_mean $top])}]
      if {$miss < $best_miss} {
        set best $cell
        set best_miss $miss
      }
    }
    replace_cell [$pad getName] $best
    puts [format "clock balance: %-28s last pad %s, %.1f ps from the target" [lindex $branch 0] $best $best_miss]
    incr changed
  }
  return $changed
}

proc registers_only {iterms} {
  set found {}
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend found $iterm
    }
  }
  return $found
}

# Insertion delay and skew per branch, and per clock over all its registers, at the slow corner with the
# late derate. Macro clock pins are listed on their own, and the divider belongs to no skew group.
proc report_branches {file} {
  set out [open $file w]
  puts $out [format "%-28s %-9s %7s %8s %8s %8s %8s %5s" branch clock sinks min_ps mean_ps max_ps skew_ps pads]
  foreach branch [balanced_branches] {
    lassign $branch name start
    lassign [branch_chain $start] top pads
    set sinks [registers_only [clock_sinks $top]]
    set clock [get_name [lindex [get_property [get_pins [pin_name [lindex $sinks 0]]] clocks] 0]]
    lassign [statistics [sink_latencies $sinks]] count low mean high skew
    puts $out [format "%-28s %-9s %7d %8.1f %8.1f %8.1f %8.1f %5d" $name $clock $count $low $mean $high $skew [llength $pads]]
  }
  set dividers [clock_source_registers]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set source [lindex [get_property $clock sources] 0]
    if {[$source is_top_level_port]} {
      set net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
    } else {
      set net [[[ord::get_db_block] findITerm [get_full_name $source]] getNet]
    }
    set sinks {}
    foreach iterm [registers_only [clock_sinks $net]] {
      if {[llength [get_pins -quiet [pin_name $iterm]]] == 0 || [[$iterm getInst] getName] in $dividers} continue
      set clocks [lmap found [get_property [get_pins [pin_name $iterm]] clocks] { get_name $found }]
      if {$name in $clocks} {
        lappend sinks $iterm
      }
    }
    lassign [statistics [sink_latencies $sinks]] count low mean high skew
    puts $out [format "%-28s %-9s %7d %8.1f %8.1f %8.1f %8.1f" "all" $name $count $low $mean $high $skew]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
      puts $out [format "%-60s %8.1f" [pin_name $iterm] [lindex [sink_latencies [list $iterm]] 0]]
    }
  }
  close $out
}

# Local gates whose clock pin is reached after the latest arrival allowed move up their tree, to the net
# ahead of the buffer that drives them. The tree builder reaches a gate whose level is quick late, to meet
# the arrival of the other registers, which can take the gate past its budget.
proc late_gates {latest} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_gate $inst] || [is_regional_gate $inst]} continue
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
      lappend found [list $inst $arrival]
    }
  }
  return $found
}

# Moving a gate up its tree makes its registers a buffer stage earlier than those beside them. That
# evens out a gate that is late among the gates of its clock, but when the whole tree is late it only
# trades the budget for skew and hold buffers, so only gates more than the spread above their clock's
# mean are taken.
proc outlying_gates {gates spread} {
  set sums {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_gate $inst] || [is_regional_gate $inst]} continue
    set pin [get_pins [$inst getName]/CLK]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      dict set sums $name [expr {([dict exists $sums $name] ? [dict get $sums $name] : 0.0) + $arrival}]
      dict incr counts $name
    }
  }
  set found {}
  foreach entry $gates {
    lassign $entry inst arrival
    foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
      set name [get_name $clock]
      if {$arrival > [dict get $sums $name] / [dict get $counts $name] + $spread} {
        lappend found $entry
        break
      }
    }
  }
  return $found
}

proc early_gates {gates} {
  set moved 0
  foreach entry $gates {
    lassign $entry inst arrival
    set clock_pin [$inst findITerm CLK]
    set driver NULL
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [is_clock_gate $driver] || ![[lib_cell $driver] is_buffer]} continue
    set above NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set above [$iterm getNet]
      }
    }
    set name [$inst getName]
    unset_dont_touch [get_cells $name]
    $clock_pin disconnect
    $clock_pin connect $above
    set_dont_touch [get_cells $name]
    puts [format "clock balance: %s moved ahead of %s, its clock pin at %.1f ps" $name [$driver getName] $arrival]
    incr moved
  }
  return $moved
}
