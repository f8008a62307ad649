# specification limits in ps, insertion delay per clock and skew within each
set latency_limits {clk_core 350 clk_ctl 420 rclk0 350 rclk1 350 rclk2 350 rclk3 350}
set skew_limit 80
set gates {u_gate_lane0 u_gate_lane1 u_gate_lane2 u_gate_lane3 u_gate_down u_gate_up u_gate_cnt}

proc cannot_run {message} {
  puts "clock report: FAIL cannot run: $message"
  exit 2
}

foreach name {IN_DEF REPORT TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIB_FILES MACRO_LIBS SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
set ideal [expr {[info exists ::env(CLOCKS_IDEAL)] && $::env(CLOCKS_IDEAL) eq "1"}]
set spef [expr {[info exists ::env(IN_SPEF)] ? $::env(IN_SPEF) : ""}]
foreach path [concat $::env(IN_DEF) $spef] {
  if {![file exists $path]} {
    cannot_run "no file $path"
  }
}

# one corner's views, the slow one unless named, and the layout
set corner SS
set corner_libs $::env(SLOW_LIB_FILES)
if {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne ""} {
  set corner $::env(CLOCK_CORNER)
  if {![info exists ::env(CLOCK_LIB_FILES)] || $::env(CLOCK_LIB_FILES) eq ""} {
    cannot_run "CLOCK_LIB_FILES is not set for corner $corner"
  }
  set corner_libs $::env(CLOCK_LIB_FILES)
}
set loaded [catch {
  foreach lib [concat $corner_libs $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(IN_DEF)
  read_sdc $::env(SDC_FILE)
} message]
if {$loaded} {
  cannot_run $message
}

# The OCV derates of the constraints are taken off, because insertion delay and skew describe the tree itself.
unset_timing_derate

if {$ideal} {
  set wires "ideal clocks, no tree measured"
} else {
  set_propagated_clock [all_clocks]
  if {$spef ne ""} {
    read_spef $spef
    set wires "parasitics from [file tail $spef]"
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set wires "wires estimated from placement"
  }
}

# The regional gate above a clock net and the local gate below it, if any, through buffers and
# inverters. Regional gates are known by name, every other clock gate is a local one.
set block [ord::get_db_block]
set gate_of_net {}
proc gates_above {net} {
  global gate_of_net gates
  set name [$net getName]
  if {[dict exists $gate_of_net $name]} {
    return [dict get $gate_of_net $name]
  }
  set found [list ungated none]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        if {[string match ICG* [[$inst getMaster] getName]] && [[$input getMTerm] getName] ne "CLK"} continue
        lappend inputs [$input getNet]
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set regional 0
      foreach gate $gates {
        if {[string match "$gate\[./\]*" [$inst getName]]} {
          set regional 1
        }
      }
      if {$regional} {
        set found [list [$inst getName] none]
      } elseif {[llength $inputs] == 1} {
        set found [list [lindex [gates_above [lindex $inputs 0]] 0] [$inst getName]]
      }
      break
    }
    if {[llength $inputs] == 1} {
      set found [gates_above [lindex $inputs 0]]
    }
  }
  dict set gate_of_net $name $found
  return $found
}

# registers with a data path from or to a signal port, which the port budgets count from
proc port_registers {block} {
  set found {}
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getNet] eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT" && [regexp {^(lane|down_|up_|s_axi_)} $name]} {
      lappend forward [$bterm getNet]
    } elseif {[$bterm getIoType] eq "OUTPUT" && [regexp {^(down_|up_|s_axi_|ctl_phase)} $name]} {
      lappend backward [$bterm getNet]
    }
  }
  set seen {}
  while {[llength $forward] > 0} {
    set forward [lassign $forward net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
  set seen {}
  while {[llength $backward] > 0} {
    set backward [lassign $backward net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend backward [$input getNet]
        }
      }
    }
  }
  return $found
}
set port_registers [port_registers $block]

# spares that an ECO took, from the list of its stage
set taken_spares {}
if {[info exists ::env(TAKEN_SPARES)] && $::env(TAKEN_SPARES) ne ""} {
  if {![file exists $::env(TAKEN_SPARES)]} {
    cannot_run "no file $::env(TAKEN_SPARES)"
  }
  set in [open $::env(TAKEN_SPARES)]
  foreach line [split [read $in] \n] {
    if {$line ne "" && [string index $line 0] ne "#"} {
      dict set taken_spares [lindex $line 0] 1
    }
  }
  close $in
}

# arrival of the rising edge at every register clock pin, macros left out
set port_arrivals {}
set arrivals {}
set by_gate {}
set by_gate_local {}
set by_gate_direct {}
set behind_local {}
set beside_local {}
set local_gates {}
set local_sinks {}
set local_clock {}
set spare_rows {}
set faults {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    lappend faults "[get_full_name $pin] is not in the layout"
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {[llength $clocks] != 1} {
    lappend faults "[get_full_name $pin] has [llength $clocks] clocks"
    continue
  }
  set clock [lindex $clocks 0]
  set arrival [get_property $pin arrival_max_rise]

  # spare flops clock nothing until an ECO takes one, so they are listed apart from the limits; a taken
  # one is a register like the others
  if {[string match spare_* [[$iterm getInst] getName]]} {
    lassign [gates_above [$iterm getNet]] spare_above spare_local
    lappend spare_rows [list [[$iterm getInst] getName] $clock $spare_above $spare_local [[$iterm getNet] getName] $arrival]
  }
  if {[string match spare_* [[$iterm getInst] getName]] && ![dict exists $taken_spares [[$iterm getInst] getName]]} {
    dict lappend by_gate "spare $clock" $arrival
    continue
  }

  # the divider register is the source of clk_ctl and sits at the root, outside the clk_core skew group
  if {$clock eq "clk_core" && [string match "u_clk_div.divided*" [[$iterm getInst] getName]]} {
    dict lappend by_gate divider $arrival
    continue
  }
  dict lappend arrivals $clock $arrival
  if {[dict exists $port_registers [[$iterm getInst] getName]]} {
    dict lappend port_arrivals $clock $arrival
  }
  set local none
  if {[$iterm getNet] ne "NULL"} {
    lassign [gates_above [$iterm getNet]] above local
  }
  if {$local ne "none"} {
    dict lappend behind_local $clock $arrival
    dict set local_gates $local 1
    dict lappend local_sinks $local $arrival
    dict set local_clock $local $clock
  } else {
    dict lappend beside_local $clock $arrival
  }
  if {$clock eq "clk_core"} {
    set group ungated
    if {[$iterm getNet] ne "NULL"} {
      foreach gate $gates {
        if {[string match "$gate\[./\]*" $above]} {
          set group $gate
        }
      }
      if {$group eq "ungated" && $above ne "ungated"} {
        set group "other gate $above"
      }
    }
    dict lappend by_gate $group $arrival
    if {$local ne "none"} {
      dict lappend by_gate_local $group $arrival
    } else {
      dict lappend by_gate_direct $group $arrival
    }
  }
}

proc spread {values} {
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set low [lindex $values 0]
  set high [lindex $values end]
  return [list [llength $values] $low $high [expr {$total / [llength $values]}] [expr {$high - $low}]]
}

set lines {}
lappend lines "Clock insertion delay and skew at corner $corner, without OCV derates ($wires)"
lappend lines ""
lappend lines [format "%-10s %9s %8s %8s %8s %8s %9s %7s" clock registers min_ps max_ps mean_ps skew_ps limit_ps result]
set worst_latency 0.0
set worst_skew 0.0
dict for {clock limit} $latency_limits {
  if {![dict exists $arrivals $clock]} {
    lappend faults "no register on $clock"
    continue
  }
  lassign [spread [dict get $arrivals $clock]] count low high mean skew
  if {$ideal} {
    lappend lines [format "%-10s %9d %8s %8s %8s %8s %9s %7s" $clock $count - - - - "$limit/$skew_limit" -]
    continue
  }
  set result pass
  if {$high > $limit} {
    set result fail
    lappend faults [format "%s insertion delay %.0f ps, over %d" $clock $high $limit]
  }
  if {$skew > $skew_limit} {
    set result fail
    lappend faults [format "%s skew %.0f ps, over %d" $clock $skew $skew_limit]
  }
  set worst_latency [expr {max($worst_latency, $high / $limit)}]
  set worst_skew [expr {max($worst_skew, $skew)}]
  lappend lines [format "%-10s %9d %8.1f %8.1f %8.1f %8.1f %9s %7s" $clock $count $low $high $mean $skew "$limit/$skew_limit" $result]
}
foreach clock [dict keys $arrivals] {
  if {![dict exists $latency_limits $clock]} {
    lappend faults "clock $clock has no limit"
  }
}

lappend lines ""
lappend lines "clk_core by regional gate"
lappend lines [format "%-14s %9s %8s %8s %8s %8s" group registers min_ps max_ps mean_ps skew_ps]
set others [lsort [dict keys [dict remove $by_gate {*}$gates ungated divider]]]
foreach group [concat $gates ungated divider $others] {
  if {![dict exists $by_gate $group]} {
    if {$group in $gates} {
      lappend faults "no register behind $group"
    }
    continue
  }
  lassign [spread [dict get $by_gate $group]] count low high mean skew
  if {$ideal} {
    lappend lines [format "%-14s %9d %8s %8s %8s %8s" $group $count - - - -]
    continue
  }
  lappend lines [format "%-14s %9d %8.1f %8.1f %8.1f %8.1f" $group $count $low $high $mean $skew]
}

lappend lines ""
lappend lines "clk_core by regional gate, registers on its own tree and behind local gates"
lappend lines [format "%-14s %9s %8s %8s %9s %8s %8s" group direct min_ps max_ps behind min_ps max_ps]
foreach group [concat $gates ungated $others] {
  if {![dict exists $by_gate $group] || [string match "spare *" $group]} continue
  set row [list $group]
  foreach table {by_gate_direct by_gate_local} {
    if {[dict exists [set $table] $group] && !$ideal} {
      lassign [spread [dict get [set $table] $group]] count low high
      lappend row $count [format %.1f $low] [format %.1f $high]
    } elseif {[dict exists [set $table] $group]} {
      lappend row [llength [dict get [set $table] $group]] - -
    } else {
      lappend row 0 - -
    }
  }
  lappend lines [format "%-14s %9s %8s %8s %9s %8s %8s" {*}$row]
}

lappend lines ""
lappend lines "local clock gates: [dict size $local_gates], registers behind them of each clock"
lappend lines [format "%-10s %9s %8s %8s %9s %8s %8s" clock beside min_ps max_ps behind min_ps max_ps]
foreach clock [dict keys $latency_limits] {
  set row [list $clock]
  foreach table {beside_local behind_local} {
    if {[dict exists [set $table] $clock] && !$ideal} {
      lassign [spread [dict get [set $table] $clock]] count low high
      lappend row $count [format %.1f $low] [format %.1f $high]
    } elseif {[dict exists [set $table] $clock]} {
      lappend row [llength [dict get [set $table] $clock]] - -
    } else {
      lappend row 0 - -
    }
  }
  lappend lines [format "%-10s %9s %8s %8s %9s %8s %8s" {*}$row]
}

# The local level is measured from the gate's clock pin to the registers behind it. A gate drives its
# registers directly or through a tree of its own; both kinds are given.
proc local_kind {name} {
  set inst [$::block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isSequential]} {
        return tree
      }
    }
  }
  return direct
}
set local_rows {}
foreach name [dict keys $local_sinks] {
  set clock [dict get $local_clock $name]
  set kind [local_kind $name]
  set gate_pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/CLK"]
  if {[llength $gate_pin] != 1} {
    lappend faults "local gate $name has no clock pin"
    continue
  }
  set gate_arrival [get_property $gate_pin arrival_max_rise]
  lassign [spread [dict get $local_sinks $name]] count low high
  dict lappend local_rows "$clock $kind" [list $gate_arrival [expr {$low - $gate_arrival}] [expr {$high - $gate_arrival}]]
}
lappend lines ""
lappend lines "local level: port to the gate's clock pin, and gate to the registers behind it"
lappend lines [format "%-18s %6s %9s %9s %9s %9s %9s" "clock, gate drives" gates gate_min gate_max level_min level_max level_mean]
foreach key [lsort [dict keys $local_rows]] {
  set rows [dict get $local_rows $key]
  set to_gate [lmap row $rows { lindex $row 0 }]
  set level [lmap row $rows { lindex $row 2 }]
  set level_low [lmap row $rows { lindex $row 1 }]
  if {$ideal} {
    lappend lines [format "%-18s %6d %9s %9s %9s %9s %9s" $key [llength $rows] - - - - -]
    continue
  }
  lassign [spread $to_gate] count to_low to_high
  lassign [spread $level] count level_low_max level_high level_mean
  lappend lines [format "%-18s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $key $count $to_low $to_high \
    [tcl::mathfunc::min {*}$level_low] $level_high $level_mean]
}

lappend lines ""
lappend lines "spare flops: clock, regional gate, local gate and leaf net"
foreach row [lsort -index 0 $spare_rows] {
  lassign $row name clock above local leaf arrival
  set arrival [expr {$ideal ? "-" : [format %.1f $arrival]}]
  lappend lines [format "%-20s %-8s %-14s %-28s %-36s %8s" $name $clock $above $local $leaf $arrival]
}

lappend lines ""
lappend lines "port registers of each clock"
lappend lines [format "%-14s %9s %8s %8s %8s %8s" clock registers min_ps max_ps mean_ps skew_ps]
foreach clock [dict keys $latency_limits] {
  if {![dict exists $port_arrivals $clock]} {
    lappend faults "no port register on $clock"
    continue
  }
  lassign [spread [dict get $port_arrivals $clock]] count low high mean skew
  if {$ideal} {
    lappend lines [format "%-14s %9d %8s %8s %8s %8s" $clock $count - - - -]
    continue
  }
  lappend lines [format "%-14s %9d %8.1f %8.1f %8.1f %8.1f" $clock $count $low $high $mean $skew]
}

if {[llength $faults] > 0} {
  lappend lines ""
  foreach fault [lrange $faults 0 19] {
    lappend lines $fault
  }
  if {[llength $faults] > 20} {
    lappend lines "and [expr {[llength $faults] - 20}] more"
  }
}
if {$ideal} {
  set verdict "FAIL ideal clocks, insertion delay and skew not measured"
} elseif {[llength $faults] > 0} {
  set verdict "FAIL [llength $faults] misses, the first: [lindex $faults 0]"
} else {
  set verdict [format "PASS insertion delay at most %.0f%% of its limit, skew at most %.0f ps" [expr {100 * $worst_latency}] $worst_skew]
}
lappend lines ""
lappend lines "clock report: $verdict"

set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit [expr {[string match PASS* $verdict] ? 0 : 1}]
