set ::clock_tree_built 1
source flow/corners.tcl

read_spef $::env(IN_SPEF)
read_constraints

proc slack_of {args} {
  with_output_to_variable text { report_checks {*}$args -group_path_count 1 -format end }
  set slacks {}
  foreach line [split $text \n] {
    if {[regexp {(-?\d+\.\d+)\s*\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      lappend slacks $slack
    }
  }
  if {[llength $slacks] == 0} {
    error "eco slack: no slack read from\n$text"
  }
  tcl::mathfunc::min {*}$slacks
}

# the spares that the change takes, and the worst path through each in both modes
set out [open $::env(REPORT) w]
puts $out [format "%-22s %-18s %10s %10s %10s" spare role "setup SS" "hold FF" "shift hold"]
set count 0
set in [open $::env(TAKEN_SPARES)]
foreach line [split [read $in] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name role
  set inst [get_cells $name]
  if {[get_property $inst is_sequential]} {
    set through [list -from [get_pins $name/CLK]]
    set into [list -to [get_pins $name/D]]
    set setup [tcl::mathfunc::min [slack_of {*}$through -path_delay max -scene slow] [slack_of {*}$into -path_delay max -scene slow]]
    set hold [tcl::mathfunc::min [slack_of {*}$through -path_delay min -scene fast] [slack_of {*}$into -path_delay min -scene fast]]
    set shift [tcl::mathfunc::min [slack_of {*}$into -path_delay min -scene shift_fast] [slack_of {*}$through -path_delay min -scene shift_fast]]
  } else {
    set through [list -through [get_pins -filter "direction == output" $name/*]]
    set setup [slack_of {*}$through -path_delay max -scene slow]
    set hold [slack_of {*}$through -path_delay min -scene fast]
    set shift [slack_of {*}$through -path_delay min -scene shift_fast]
  }
  puts $out [format "%-22s %-18s %10.1f %10.1f %10.1f" $name $role $setup $hold $shift]
  incr count
}
close $in
if {$count == 0} {
  error "eco slack: no taken spare in $::env(TAKEN_SPARES)"
}
puts $out [format "%-41s %10.1f %10.1f %10.1f" "whole design ($::env(LAYOUT_NAME))" \
  [worst_slack -max -scene slow] [worst_slack -min -scene fast] [worst_slack -min -scene shift_fast]]
close $out
puts [exec cat $::env(REPORT)]
