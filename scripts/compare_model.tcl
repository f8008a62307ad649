set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "falsterbo_lea"}]
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set corner $::env(COMPARE_CORNER)
if {$corner ni {SS FF}} {
  error "COMPARE_CORNER must be SS or FF, not $corner"
}
set report [expr {[info exists ::env(COMPARE_REPORT)] ? $::env(COMPARE_REPORT) : "model_compare_$corner.txt"}]

# ports and their arcs
set studied {
  lane0_data[0]   {rclk0    input  {setup hold}}
  down_tvalid     {clk_core output {output_max output_min}}
  down_tdata[0]   {clk_core output {output_max output_min}}
  s_axi_awvalid   {clk_core input  {setup hold}}
  s_axi_wdata[0]  {clk_core input  {setup hold}}
  s_axi_rvalid    {clk_core output {output_max output_min}}
}
set ports [dict keys $studied]

# model tables
set model_figures {}
set loads {}
set model $build/views/${design}_$corner.lib
set lines [exec python3 [file join [file dirname [info script]] model_tables.py] $model {*}$ports]
foreach line [split $lines \n] {
  lassign $line port arc related worse rise fall load
  if {$related ne [lindex [dict get $studied $port] 0]} {
    error "$port: the model relates $arc to $related"
  }
  dict set model_figures $port $arc [list $worse $rise $fall]
  if {$arc eq "output_max"} {
    dict set loads $port $load
  }
}
dict for {port entry} $studied {
  foreach arc [lindex $entry 2] {
    if {![dict exists $model_figures $port $arc]} {
      error "the model has no $arc arc for $port"
    }
  }
}

# libraries in the order that the views were written with
if {[info exists ::env(LIB_FILES)]} {
  set libraries $::env(LIB_FILES)
} else {
  set libraries {}
  foreach vt {LVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      lappend libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
    }
  }
  foreach macro {fakeregfile_64x64 fakeram_256x64} {
    lappend libraries $platform/lib/NLDM/$macro.lib
  }
}
foreach library $libraries {
  read_liberty $library
}

read_db $build/final/$design.odb
read_spef $build/final/$design.spef

# The studied ports are left out of the port delays while the model's constraints are read, because a delay
# set with -reference_pin can't be replaced safely. The clock uncertainties are recorded for the formulas.
set uncertainty {}
set dropped {}
foreach command {set_input_delay set_output_delay set_clock_uncertainty} {
  rename ::$command ::original_$command
}
proc port_delay {command args} {
  set kept {}
  foreach object [lindex $args end] {
    if {[get_name $object] in $::ports} {
      dict set ::dropped [get_name $object] 1
    } else {
      lappend kept $object
    }
  }
  if {[llength $kept]} {
    ::original_$command {*}[lrange $args 0 end-1] $kept
  }
}
proc set_input_delay {args} {
  port_delay set_input_delay {*}$args
}
proc set_output_delay {args} {
  port_delay set_output_delay {*}$args
}
proc set_clock_uncertainty {args} {
  if {"-setup" ni $args && "-hold" ni $args} {
    error "set_clock_uncertainty without -setup or -hold: $args"
  }
  set side [expr {"-hold" in $args ? "hold" : "setup"}]
  foreach clock [lindex $args end] {
    dict set ::uncertainty [get_name $clock] $side [lindex $args end-1]
  }
  ::original_set_clock_uncertainty {*}$args
}

set ::clock_tree_built 1
read_sdc $build/final/model_constraints_$corner/func.sdc
foreach command {set_input_delay set_output_delay set_clock_uncertainty} {
  rename ::$command {}
  rename ::original_$command ::$command
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

foreach port $ports {
  if {![dict exists $dropped $port]} {
    error "the constraints set no port delay on $port"
  }
}

# zero delay from the clock port
dict for {port entry} $studied {
  lassign $entry clock direction
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
    set_input_transition 0 [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
    set_load [dict get $loads $port] [get_ports $port]
  }
  set_input_transition 0 [get_ports $clock]
}

# The launch edge is the source clock's last rising edge before the capture edge for setup, or at it for hold.
proc edges {end side} {
  set clock [$end source_clk]
  set period [get_property $clock period]
  if {abs($period - [$clock period] * 1e12) > 0.01 || [lindex [$clock waveform] 0] != 0} {
    error "[get_name $clock]: times are not in ps, or the rising edge is not at 0"
  }
  set capture [expr {[$end target_clk_time] * 1e12}]
  set launch [expr {$period * floor(($capture + ($side eq "max" ? -0.01 : 0.01)) / $period)}]
  list $launch $capture
}

# With R the capture edge less the launch edge, U the capture clock's uncertainty and S the slack:
# setup = R - U - S, hold = -R - U - S, clock-to-output max = R - U - S, min = R + U + S.
proc flat_figure {port arc edge} {
  lassign [dict get $::studied $port] clock direction
  set side [expr {$arc in {setup output_max} ? "max" : "min"}]
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set selector [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
  set worst {}
  foreach end [find_timing_paths $selector [get_ports $port] -path_delay $side -group_path_count 100 -endpoint_path_count 1] {
    if {$direction eq "input" ? ![$end is_check] : ![$end is_output_delay]} continue
    if {abs([$end crpr]) > 1e-15} {
      error "$port $arc: reconvergence pessimism of [$end crpr] s is not in the formula"
    }
    lassign [edges $end $side] launch capture
    # point times count from the launch edge, so the port's own must be 0
    if {$direction eq "input"} {
      set first [lindex [get_property $end points] 0]
      set start [get_property $first arrival]
      if {[get_full_name [get_property $first pin]] ne $port || abs($start) > 0.01} {
        error "$port $arc: data leaves the port $start ps after the launch edge"
      }
    }
    set target [get_name [$end target_clk]]
    if {![dict exists $::uncertainty $target $check]} {
      error "$port $arc: no $check uncertainty on $target"
    }
    set margin [dict get $::uncertainty $target $check]
    set slack [get_property $end slack]
    set span [expr {$capture - $launch}]
    switch $arc {
      setup      { set figure [expr {$span - $margin - $slack}] }
      hold       { set figure [expr {-$span - $margin - $slack}] }
      output_max { set figure [expr {$span - $margin - $slack}] }
      output_min { set figure [expr {$span + $margin + $slack}] }
    }
    if {$worst eq "" || ($arc eq "output_min" ? $figure < [lindex $worst 0] : $figure > [lindex $worst 0])} {
      set worst [list $figure $margin [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$worst eq ""} {
    error "$port $arc: no $edge path"
  }
  return $worst
}

# {port {arc {worse rise fall uncertainty startpoint endpoint}}}
proc flat_figures {} {
  set found {}
  dict for {port entry} $::studied {
    foreach arc [lindex $entry 2] {
      set rise [flat_figure $port $arc rise]
      set fall [flat_figure $port $arc fall]
      set rise_worse [expr {$arc eq "output_min" ? [lindex $rise 0] <= [lindex $fall 0] : [lindex $rise 0] >= [lindex $fall 0]}]
      set worse [expr {$rise_worse ? $rise : $fall}]
      dict set found $port $arc [list [lindex $worse 0] [lindex $rise 0] [lindex $fall 0] {*}[lrange $worse 1 end]]
    }
  }
  return $found
}

proc set_output_loads {choice} {
  dict for {port entry} $::studied {
    if {[lindex $entry 1] eq "output"} {
      set_load [expr {$choice eq "index" ? [dict get $::loads $port] : 0}] [get_ports $port]
    }
  }
}

# derated
set flat [dict create]
dict set flat ocv_index [flat_figures]
set_output_loads zero
dict set flat ocv_zero [flat_figures]

# plain
foreach derate {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $derate
  set_timing_derate -late 1.0 $derate
}
set macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
foreach derate {-cell_delay -cell_check} {
  set_timing_derate -early 1.0 $derate $macros
  set_timing_derate -late 1.0 $derate $macros
}
dict set flat plain_zero [flat_figures]
set_output_loads index
dict set flat plain_index [flat_figures]

# The flat column holds checks against the derated timing and output delays against the plain timing at no
# outside load, because that is how the model was written: its load axis starts at the port's own pin
# capacitance, and only its checks carry the derates. The variant columns show every other choice.
set rows {}
lappend rows [list port arc corner load_fF unc model flat diff basis ocv_index ocv_zero plain_index plain_zero ocv+unc]
dict for {port entry} $studied {
  lassign $entry clock direction arcs
  set basis [expr {$direction eq "input" ? "ocv_index" : "plain_zero"}]
  foreach arc $arcs {
    set model_value [lindex [dict get $model_figures $port $arc] 0]
    set value [lindex [dict get $flat $basis $port $arc] 0]
    set margin [lindex [dict get $flat ocv_index $port $arc] 3]
    set load [expr {$direction eq "input" ? "-" : [dict get $loads $port]}]
    set row [list $port $arc $corner $load [format %.0f $margin] [format %.2f $model_value] [format %.2f $value] \
      [format %.2f [expr {$model_value - $value}]] $basis]
    foreach variant {ocv_index ocv_zero plain_index plain_zero} {
      if {$direction eq "input" && [string match *_zero $variant]} {
        lappend row -
      } else {
        lappend row [format %.2f [lindex [dict get $flat $variant $port $arc] 0]]
      }
    }
    set sign [expr {$arc eq "output_min" ? -1 : 1}]
    lappend row [format %.2f [expr {[lindex [dict get $flat ocv_index $port $arc] 0] + $sign * $margin}]]
    lappend rows $row
  }
}
set out [open $report w]
foreach row $rows {
  set line [format "%-15s %-11s %-3s %7s %4s %8s %8s %7s %-10s %9s %9s %11s %10s %8s" {*}$row]
  puts $line
  puts $out $line
}

# rise and fall
puts $out ""
puts $out [format "%-15s %-11s %9s %9s %9s %9s  %s" port arc model_r model_f flat_r flat_f "worst flat path"]
dict for {port entry} $studied {
  lassign $entry clock direction arcs
  set basis [expr {$direction eq "input" ? "ocv_index" : "plain_zero"}]
  foreach arc $arcs {
    lassign [dict get $model_figures $port $arc] - model_rise model_fall
    lassign [dict get $flat $basis $port $arc] - flat_rise flat_fall - startpoint endpoint
    puts $out [format "%-15s %-11s %9.2f %9.2f %9.2f %9.2f  %s -> %s" $port $arc $model_rise $model_fall $flat_rise $flat_fall $startpoint $endpoint]
  }
}
close $out
puts "wrote $report"
