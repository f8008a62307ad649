read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IN_DEF)
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_filler {master} {
  regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# clock networks, traced from the clock ports and the divider's buffer through buffers,
# inverters and gates to the registers and macros that they clock
set roots [list clk_core clk_core rclk0 rclk0 rclk1 rclk1 rclk2 rclk2 rclk3 rclk3]
set clock_of_inst {}
set branch_of_inst {}
set clock_cells {}
set edges [open $out_dir/clock_edges.tsv w]
puts $edges "clock\tbranch\tdriver\tdriver_x\tdriver_y\tsink\tsink_x\tsink_y\tsink_kind"

proc trace_clock {net clock branch driver driver_xy} {
  set pending [list [list $net $branch $driver $driver_xy]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net branch driver driver_xy
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      set name [$inst getName]
      lassign [centre $inst] x y
      if {[regexp {^ICG} $cell]} {
        set kind gate
      } elseif {[$master isBlock]} {
        set kind macro
      } elseif {[$master isSequential]} {
        set kind register
      } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        set kind buffer
      } else {
        continue
      }
      puts $::edges [join [list $clock $branch $driver {*}$driver_xy $name $x $y $kind] \t]
      if {$kind in {register macro}} {
        dict set ::clock_of_inst $name $clock
        dict set ::branch_of_inst $name $branch
        continue
      }
      dict set ::clock_cells $name $clock
      # a local gate keeps the branch of the regional gate above it
      set next_branch $branch
      if {$kind eq "gate" && [string match u_gate_* $name]} {
        set next_branch [lindex [split $name .] 0]
      }
      set out [output_net $inst]
      if {$out ne "NULL"} {
        lappend pending [list $out $next_branch $name [list $x $y]]
      }
    }
  }
}

foreach {port clock} $roots {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set xy [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  trace_clock [$bterm getNet] $clock $clock $port $xy
}
set divider_buffer [$block findInst u_clk_div.u_ctl_buf]
trace_clock [output_net $divider_buffer] clk_ctl clk_ctl [$divider_buffer getName] [centre $divider_buffer]
close $edges

# unit of a register or macro, by its clock and its name
proc unit_of {name clock} {
  set name [string map {\\ {}} $name]
  if {[string match spare_* $name]} {
    return spare
  }
  if {[regexp {^rclk(\d)$} $clock -> lane]} {
    return "lane${lane}_front"
  }
  if {$clock eq "clk_ctl"} {
    return registers
  }
  set patterns {
    {^g_lane\[(\d)\]\.} lane%s_read
    {^u_trace\.} trace
    {^u_counters\.} counters
    {^g_dir\[0\]\.u_stream\.} down_stream
    {^g_dir\[1\]\.u_stream\.} up_stream
    {^g_dir\[0\]\.} down_locate
    {^g_dir\[1\]\.} up_locate
    {^(u_lane_map|u_clk_div|u_gate_|u_core_reset|u_stream_reset)} root
    {^(u_regs|u_ctl_reset|u_ctl_reset_core)\.} registers
  }
  foreach {pattern unit} $patterns {
    if {[regexp $pattern $name -> index]} {
      return [format $unit $index]
    }
  }
  return top
}

# A register or macro pin owns the logic in its fan-in cone. Logic that more than one unit
# reads is shared. The write pins of a FIFO macro belong to the lane's front end.
proc pin_unit {iterm} {
  set inst [$iterm getInst]
  set name [$inst getName]
  set clock [expr {[dict exists $::clock_of_inst $name] ? [dict get $::clock_of_inst $name] : ""}]
  set unit [unit_of $name $clock]
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [regexp {^w} [[$iterm getMTerm] getName]]
      && [regexp {^g_lane\\?\[(\d)} $name -> lane]} {
    set unit "lane${lane}_front"
  }
  return $unit
}

# the output ports own their buffers
set anchors {}
set port_units {down_* down_stream up_* up_stream s_axi_* registers ctl_phase root}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  foreach {pattern unit} $port_units {
    if {[string match $pattern [$bterm getName]]} {
      lappend anchors [list [$bterm getNet] $unit]
      break
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {!([$master isSequential] || [$master isBlock]) || [dict exists $clock_cells [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend anchors [list [$iterm getNet] [pin_unit $iterm]]
  }
}

set owners {}
foreach anchor $anchors {
  lassign $anchor net unit
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      set source_master [$source getMaster]
      if {[$source_master isSequential] || [$source_master isBlock]} continue
      if {[dict exists $clock_cells [$source getName]]} continue
      set key [$source getName]
      if {[dict exists $owners $key] && $unit in [dict get $owners $key]} continue
      dict lappend owners $key $unit
      foreach input [$source getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
}

# the buffer trees of the scan enable and of the core reset, counted apart
proc buffer_tree {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [dict exists $::clock_cells [$inst getName]]} continue
      lappend found [$inst getName]
      set out [output_net $inst]
      if {$out ne "NULL"} {
        lappend pending $out
      }
    }
  }
  return $found
}

set tree_units {}
foreach name [buffer_tree [[$block findBTerm scan_en] getNet]] {
  dict set tree_units $name scan_tree
}
foreach inst [$block getInsts] {
  if {[string match u_core_reset.rst* [$inst getName]] && [output_net $inst] ne "NULL"} {
    foreach name [buffer_tree [output_net $inst]] {
      dict set tree_units $name reset_tree
    }
  }
}

# one line an instance
set table [open $out_dir/units.tsv w]
puts $table "instance\tmaster\tunit\tkind\tx0\ty0\tx1\ty1"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set box [$inst getBBox]
  if {[is_filler $master]} {
    set kind filler
    set unit none
  } elseif {[dict exists $clock_cells $name]} {
    set kind clock
    set unit "clock_[dict get $clock_cells $name]"
  } elseif {[$master isBlock]} {
    set kind macro
    set unit [unit_of $name clk_core]
  } elseif {[$master isSequential]} {
    set kind register
    set clock [expr {[dict exists $clock_of_inst $name] ? [dict get $clock_of_inst $name] : ""}]
    set unit [unit_of $name $clock]
  } else {
    set kind logic
    if {[string match spare_* $name]} {
      set unit spare
    } elseif {[dict exists $tree_units $name]} {
      set unit [dict get $tree_units $name]
    } elseif {![dict exists $owners $name]} {
      set unit none
    } elseif {[llength [dict get $owners $name]] == 1} {
      set unit [dict get $owners $name]
    } else {
      set unit shared
    }
  }
  puts $table [join [list $name [$master getName] $unit $kind [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]] \t]
}
close $table

set die [$block getDieArea]
set outline [open $out_dir/outline.tsv w]
puts $outline "die\t[microns [$die xMin]]\t[microns [$die yMin]]\t[microns [$die xMax]]\t[microns [$die yMax]]"
close $outline
puts "unit map: [dict size $owners] logic cells owned, [dict size $clock_cells] clock cells, [dict size $tree_units] in the scan enable and core reset trees"
