set ::clock_tree_built 1
source flow/corners.tcl

read_spef $::env(IN_SPEF)
read_constraints

# the registers that the ECO changes, by their names in the cone report
set registers {}
set in [open $::env(ECO_CONES_REPORT)]
foreach line [split [read $in] \n] {
  if {[lindex $line 0] eq "register"} {
    lappend registers [lindex $line 1]
  }
}
close $in
if {[llength $registers] == 0} {
  error "eco slack: no register in $::env(ECO_CONES_REPORT)"
}

proc pins_of {names pin} {
  set pins {}
  foreach name $names {
    set found [get_pins -quiet [string map {[ \\[ ] \\]} $name]/$pin]
    if {[llength $found] != 1} {
      error "eco slack: no pin $name/$pin"
    }
    lappend pins {*}$found
  }
  return $pins
}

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

set inputs [pins_of $registers D]
set clocks [pins_of $registers CLK]
set out [open $::env(REPORT) w]
puts $out [format "%-40s %10s %10s" "paths ($::env(LAYOUT_NAME))" "setup SS" "hold FF"]
puts $out [format "%-40s %10.1f %10.1f" "into the changed registers" \
  [slack_of -to $inputs -path_delay max -scene slow] [slack_of -to $inputs -path_delay min -scene fast]]
puts $out [format "%-40s %10.1f %10.1f" "from the changed registers" \
  [slack_of -from $clocks -path_delay max -scene slow] [slack_of -from $clocks -path_delay min -scene fast]]
puts $out [format "%-40s %10.1f %10.1f" "whole design, func" \
  [worst_slack -max -scene slow] [worst_slack -min -scene fast]]
close $out
puts [exec cat $::env(REPORT)]
