set ::clock_tree_built 1
source flow/corners.tcl
source flow/clock_tree.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# the start's cells, to show afterwards that none was added, removed, moved or resized
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# free spares by master, and the nets whose pins change
set free {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie_* [$inst getName]]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
set touched {}
set taken {}
set rewired {}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      error "eco: net $name is not in the release database"
    }
    set net [odb::dbNet_create $::block $name]
  }
  dict set ::touched $name 1
  return $net
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A spare goes where its pins' other cells are: the drivers of its inputs and the loads of its output.
# Nets that the patch names as static are left out, so that the spares follow the data.
set static_nets {}
proc static_nets {names} {
  foreach name $names {
    dict set ::static_nets $name 1
  }
}

proc pins_centre {pins} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach {pin name} $pins {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [dict exists $::static_nets $name]} continue
    foreach iterm [$net getITerms] {
      lassign [inst_centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "eco: no placed cell on the nets of $pins"
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc nearest_spare {master centre} {
  lassign $centre x y
  set best {}
  set best_distance {}
  foreach inst [dict get $::free $master] {
    lassign [inst_centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "eco: no free spare $master"
  }
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
  return $best
}

# spares and their tie nets are dont_touch against repair, and stay so after the change
proc take {inst role pins} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set ::touched [$old getName] 1
      set tie [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $tie
    }
    $iterm connect [find_net $name]
  }
  $inst setDoNotTouch $held
  lappend ::taken [list [$inst getName] [[$inst getMaster] getName] $role {*}[inst_centre $inst]]
}

proc spare_gate {role master pins} {
  take [nearest_spare $master [pins_centre $pins]] $role $pins
}

# a spare flop keeps its clock pin on its leaf and its scan inputs tied, so it is taken from the spares
# that share the leaf of the register named
proc spare_flop {role register pins} {
  set reference [$::block findInst $register]
  if {$reference eq "NULL"} {
    error "eco: register $register is not in the release database"
  }
  set leaf [[$reference findITerm CLK] getNet]
  set found {}
  foreach inst [dict get $::free SDFHx1_ASAP7_75t_L] {
    if {[[$inst findITerm CLK] getNet] eq $leaf} {
      set found $inst
      break
    }
  }
  if {$found eq {}} {
    error "eco: no spare flop on [$leaf getName]"
  }
  dict set ::free SDFHx1_ASAP7_75t_L [lsearch -all -inline -not -exact [dict get $::free SDFHx1_ASAP7_75t_L] $found]
  take $found $role $pins
}

proc rewire_pin {name pin net} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: $name is not in the release database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  dict set ::touched [$old getName] 1
  $iterm disconnect
  $iterm connect [find_net $net]
  lappend ::rewired [list $name $pin [$old getName] $net]
}

source $::env(ECO_METAL_PATCH)

# every cell as it was
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    error "eco: cell $name was added"
  }
  if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne [dict get $start $name]} {
    error "eco: cell $name was moved or resized"
  }
}
if {[llength [$block getInsts]] != [dict size $start]} {
  error "eco: cells were removed"
}

# a spare output that stays on a tie net would short it
foreach entry $taken {
  set inst [$block findInst [lindex $entry 0]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [string match spare_*_low [[$iterm getNet] getName]]} {
      error "eco: output of [$inst getName] on a tie net"
    }
  }
}

# the touched nets lose their wiring, to be routed again while every other net is held
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}

set out [open $reports/7_1_taken_spares.txt w]
puts $out "# spare role master x_um y_um"
foreach entry $taken {
  lassign $entry name master role x y
  puts $out [format "%s %s %s %.3f %.3f" $name $role $master [microns $x] [microns $y]]
}
close $out
set out [open $reports/7_1_rewired_pins.txt w]
puts $out "# cell pin old_net new_net"
foreach entry $rewired {
  puts $out [join $entry]
}
close $out
set out [open $reports/7_1_touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $out $name
}
close $out
puts "eco: [llength $taken] spares taken, [llength $rewired] pins rewired, [dict size $touched] nets touched, $destroyed wires removed"

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
