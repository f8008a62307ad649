set ::stage_start [clock milliseconds]

# The kit's clock gates pass the falling edge from CLK to GCLK on an arc conditioned on (ENA) + (!ENA * SE),
# and both edges on an arc without a condition. OpenSTA disables an arc without a condition while another arc
# between the same pins has a true condition, so with scan_en held at 1 it passes no rising edge through a
# gate and leaves every gated register untimed in the shift mode. Libraries with clock gates are therefore
# read from copies without that condition, as the sign-off command reads them.
proc clock_gate_view {file} {
  set in [open $file]
  if {[string match *.gz $file]} {
    zlib push gunzip $in
  }
  set text [read $in]
  close $in
  if {![string match *clock_gating_integrated_cell* $text]} {
    return $file
  }
  set arcs [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$arcs == 0} {
    error "libraries: no conditional clock gate arc in $file"
  }

  # written under a temporary name first, since stages that run side by side may write the same copy
  set folder [file join [file dirname $::env(IN_DB)] liberty]
  file mkdir $folder
  set copy [file join $folder [file tail [regsub {\.gz$} $file {}]]]
  set out [open $copy.[pid] w]
  puts -nonewline $out $text
  close $out
  file rename -force $copy.[pid] $copy
  return $copy
}

# libraries, the slow ones first since pins and functions come from the first read
set slow_cell_libraries [lmap lib $::env(SLOW_LIB_FILES) { clock_gate_view $lib }]
set fast_cell_libraries [lmap lib $::env(FAST_LIB_FILES) { clock_gate_view $lib }]
set slow_libraries [concat $slow_cell_libraries $::env(MACRO_LIBS)]
set fast_libraries [concat $fast_cell_libraries $::env(MACRO_LIBS)]
foreach lib [concat $slow_cell_libraries $fast_cell_libraries $::env(MACRO_LIBS)] {
  read_liberty $lib
}

read_db $::env(IN_DB)

# Both modes are timed, so that the shift paths get hold repair too. After the tree the port budgets
# count from the registers' mean arrival, so the constraints are read again once parasitics are known.
proc read_constraints {} {
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode scan_shift $::env(SHIFT_SDC_FILE)
}

# setup at the slow corner, hold at the fast one
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
read_constraints
define_scene slow -mode func -liberty $slow_libraries
define_scene fast -mode func -liberty $fast_libraries
define_scene shift_slow -mode scan_shift -liberty $slow_libraries
define_scene shift_fast -mode scan_shift -liberty $fast_libraries

proc worst {side scenes} {
  tcl::mathfunc::min {*}[lmap scene $scenes { worst_slack $side -scene $scene }]
}

proc total {side scenes} {
  tcl::mathop::+ {*}[lmap scene $scenes { total_negative_slack $side -scene $scene }]
}

# Every endpoint that the functional mode times at the fast corner must be timed in the shift mode too. A
# clock gate that passes no rising edge leaves its registers without a check there, unseen by the repair.
proc check_shift_endpoints {} {
  foreach scene {fast shift_fast} {
    set count($scene) 0
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000000 -endpoint_path_count 1] {
      if {![[$end pin] is_top_level_port]} {
        incr count($scene)
      }
    }
  }
  puts "check: $count(shift_fast) endpoints timed in the shift mode, $count(fast) in the functional mode"
  if {$count(fast) == 0 || $count(shift_fast) < $count(fast)} {
    error "check: the shift mode times $count(shift_fast) endpoints against $count(fast) in the functional mode"
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)

# tracks over capacity and gcell edges in the congestion report of a global route
proc route_overflow {file} {
  set tracks 0
  set edges 0
  if {[file exists $file]} {
    set in [open $file]
    foreach line [split [read $in] \n] {
      if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage] && $usage > $capacity} {
        incr tracks [expr {$usage - $capacity}]
        incr edges
      }
    }
    close $in
  }
  list $tracks $edges
}

# violations in a report of the detailed router's checker
proc drc_count {file} {
  set count 0
  if {[file exists $file]} {
    set in [open $file]
    foreach line [split [read $in] \n] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $in
  }
  return $count
}

# The design rule repair can also pad hold paths that its own buffers would break, with cells named as the hold
# repair names its buffers, and its log then counts only its other buffers. The hold buffer report reconciles
# each stage's log with its database, so the count of those cells is printed here.
proc repair_design_counted {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      dict set before [$inst getName] 1
    }
  }
  repair_design
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]] && ![dict exists $before [$inst getName]]} {
      incr added
    }
  }
  puts "repair: the design rule repair inserted $added hold buffers"
}

# figures of a stage, printed and kept beside its database
proc report_figures {stage {extra {}} {timing 1}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} continue
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set area [expr {$area + $size}]
    if {![$master isBlock] && $type ne "CORE_WELLTAP"} {
      incr cells
    }
  }
  set figures {}
  if {$timing} {
    lappend figures setup_wns_ps [format %.1f [worst -max {slow shift_slow}]] \
      setup_tns_ps [format %.1f [total -max {slow shift_slow}]] \
      hold_wns_ps [format %.1f [worst -min {fast shift_fast}]] \
      hold_tns_ps [format %.1f [total -min {fast shift_fast}]]
  }
  lappend figures cells $cells \
    utilization_pct [format %.1f [expr {100.0 * $area / $core_area}]] \
    {*}$extra \
    runtime_s [expr {([clock milliseconds] - $::stage_start) / 1000}]
  set out [open $::env(STAGE_DIR)/reports/$stage.figures w]
  foreach {name value} $figures {
    puts $out "$name $value"
    puts "figure: $stage $name $value"
  }
  close $out
}
