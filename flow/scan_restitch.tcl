set ::clock_tree_built 1
source flow/corners.tcl
source flow/clock_tree.tcl
source $::env(SCAN_CHAIN_PLAN)
source flow/netlist.tcl

set block [ord::get_db_block]
set stage [file rootname [file tail $::env(OUT_DB)]]

# clock arrivals on global routes, as the tree stage balanced them
global_route -allow_congestion
estimate_parasitics -global_routing

# early and late arrival of a clock's active edge at a pin, at the fast corner; zero where none is timed
proc clock_arrival {pin clock falling} {
  set key "$pin $clock $falling"
  if {[info exists ::arrivals($key)]} {
    return $::arrivals($key)
  }
  set ::arrivals($key) {0 0}
  with_output_to_variable text { report_arrival -scene fast -digits 3 [get_pins $pin] }
  set edge [expr {$falling ? "v" : "^"}]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) (\S)\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name found rise_early rise_late fall_early fall_late]
        && $name eq $clock && $found eq $edge} {
      set times [expr {$falling ? [list $fall_early $fall_late] : [list $rise_early $rise_late]}]
      if {[string is double -strict [lindex $times 0]] && [string is double -strict [lindex $times 1]]} {
        set ::arrivals($key) $times
      }
    }
  }
  return $::arrivals($key)
}

# the clock pin of a buffer, inverter or clock gate of the tree, NULL for anything else
proc tree_input {inst} {
  if {[is_clock_gate $inst]} {
    return [$inst findITerm CLK]
  }
  set cell [lib_cell $inst]
  if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the drivers from the top of the tree down to the one that drives a net, each with its output pin
proc tree_path {net} {
  set name [$net getName]
  if {[info exists ::tree_paths($name)]} {
    return $::tree_paths($name)
  }
  set path {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set input [tree_input [$iterm getInst]]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set path [tree_path [$input getNet]]
    }
    lappend path [pin_name $iterm]
  }
  set ::tree_paths($name) $path
}

# scan registers with their clock, place, leaf and arrival
set sources [clock_sources]
set registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} continue
  set name [$inst getName]
  if {[string match spare_* $name]} continue
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      error "scan restitch: $name is a scan register but excluded from the chains"
    }
  }
  set clock_pin [$inst findITerm CLK]
  set clock [clock_of $clock_pin $sources]
  if {$clock eq ""} {
    error "scan restitch: no clock reaches $name"
  }
  lassign [$inst getLocation] x y
  set falling [string match SDFL* $master]
  set ::place($name) [list [microns $x] [microns $y]]
  set ::register_arrival($name) [clock_arrival [pin_name $clock_pin] $clock $falling]
  set ::register_tree($name) [list $clock $falling [tree_path [$clock_pin getNet]]]
  dict lappend registers $clock $name
}

proc distance {name x y} {
  lassign $::place($name) register_x register_y
  expr {abs($register_x - $x) + abs($register_y - $y)}
}

# The clock skew that a link from the last register placed to the given one has to cover: the late
# arrival at the capturing register less the early one at the launching register, each counted from the
# pin where their clock paths part, since the timer credits the path above it.
proc link_skew {name join} {
  if {[llength $::order] == 0} {
    return 0
  }
  lassign $::register_tree($name) clock falling
  set join_early 0
  set join_late 0
  if {[string index $join 0] ne "^"} {
    lassign [clock_arrival $join $clock $falling] join_early join_late
  }
  lassign $::register_arrival([lindex $::order end]) launch_early
  lassign $::register_arrival($name) capture_early capture_late
  expr {($capture_late - $join_late) - ($launch_early - $join_early)}
}

# Below each driver of the tree the registers follow its branches one after another, so that a link
# joins two leaves only where their clock paths part late. The next branch is the nearest one whose
# first register the last one can feed within the skew limit; without such a branch, the one with the
# least skew. Within a leaf the registers follow their nearest neighbour.
proc visit {node join} {
  if {[string index $node 0] eq "="} {
    set members $::below($node)
    while {[llength $members] > 0} {
      set best 0
      set best_distance 1e9
      for {set index 0} {$index < [llength $members]} {incr index} {
        set gap [distance [lindex $members $index] {*}$::cursor]
        if {$gap < $best_distance} {
          set best $index
          set best_distance $gap
        }
      }
      set name [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend ::order $name
      set ::cursor $::place($name)
    }
    return
  }
  set branches $::branches($node)
  while {[llength $branches] > 0} {
    set best 0
    set best_cost 1e18
    for {set index 0} {$index < [llength $branches]} {incr index} {
      set entry ""
      set entry_distance 1e9
      foreach name $::below([lindex $branches $index]) {
        set gap [distance $name {*}$::cursor]
        if {$gap < $entry_distance} {
          set entry $name
          set entry_distance $gap
        }
      }
      set skew [link_skew $entry $join]
      set cost $entry_distance
      if {$skew > $::env(SCAN_LINK_SKEW)} {
        set cost [expr {1e6 + 1e3 * $skew + $entry_distance}]
      }
      if {$cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
    }
    set branch [lindex $branches $best]
    set branches [lreplace $branches $best $best]
    visit $branch $join
    set join $node
  }
}

# Registers of a chain as it is wired, from its scan input to its scan output. Placement repair leaves
# some links on inverter pairs that it put on the register outputs.
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list register [$inst getName]]
      continue
    }
    set cell [lib_cell $inst]
    if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet]]
      }
    }
  }
  return $found
}

proc traced_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {$net ne "NULL" && [llength $members] <= $::env(SCAN_MAX_LENGTH)} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} break
    lassign [lindex $loads 0] kind name
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$chain\]"} break
      return $members
    }
    lappend members $name
    set net [[[$block findInst $name] findITerm QN] getNet]
  }
  error "scan restitch: chain $chain breaks after [llength $members] registers"
}

# links between leaves, links over the skew limit, and the length of the links with the port ones
proc chain_figures {chain members} {
  set block [ord::get_db_block]
  set joins 0
  set over 0
  set ::order {}
  foreach name $members {
    if {[llength $::order] > 0} {
      set launch [lindex $::order end]
      set launch_path [lindex $::register_tree($launch) 2]
      set capture_path [lindex $::register_tree($name) 2]
      if {[lindex $launch_path end] ne [lindex $capture_path end]} {
        incr joins
        set join ""
        foreach launch_pin $launch_path capture_pin $capture_path {
          if {$launch_pin ne $capture_pin} break
          set join $launch_pin
        }
        if {$join ne "" && [link_skew $name $join] > $::env(SCAN_LINK_SKEW)} {
          incr over
        }
      }
    }
    lappend ::order $name
  }
  set length 0.0
  set ends [list "scan_in\[$chain\]" [lindex $members 0] "scan_out\[$chain\]" [lindex $members end]]
  foreach {port name} $ends {
    set box [[$block findBTerm $port] getBBox]
    set length [expr {$length + [distance $name [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]}]
  }
  foreach launch [lrange $members 0 end-1] capture [lrange $members 1 end] {
    set length [expr {$length + [distance $capture {*}$::place($launch)]}]
  }
  list $joins $over $length
}

set chain_count 0
dict for {clock count} $scan_chains {
  incr chain_count $count
}
if {$chain_count != $::env(SCAN_CHAINS)} {
  error "scan restitch: $chain_count chains planned for $::env(SCAN_CHAINS) scan ports"
}
# the chains of the first stitch, as wired
set first_figures {0 0 0.0}
set first_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [traced_chain $chain]
  lappend first_chains $members
  set first_figures [lmap total $first_figures figure [chain_figures $chain $members] { expr {$total + $figure} }]
}

# Each clock's registers in the order of its tree, cut into its chains of the same lengths as before.
# Registers move between chains of one clock, because the first stitch cut the leaves into strips.
set chain 0
set plan {}
dict for {clock count} $scan_chains {
  if {![dict exists $registers $clock]} {
    error "scan restitch: no scan registers on $clock"
  }
  # The tree's nodes are the output pins of its drivers, under a root named after the clock. The
  # registers of each leaf hang below their driver's pin as a node of their own, marked with "=".
  array unset ::branches
  array unset ::below
  set root "^$clock"
  set ::branches($root) {}
  foreach name [dict get $registers $clock] {
    set parent $root
    set path [lindex $::register_tree($name) 2]
    foreach node [concat $path [list "=[lindex $path end]"]] {
      if {![info exists ::branches($parent)] || $node ni $::branches($parent)} {
        lappend ::branches($parent) $node
      }
      lappend ::below($node) $name
      set parent $node
    }
  }
  set ::order {}
  set port [$block findBTerm "scan_in\[$chain\]"]
  set box [$port getBBox]
  set ::cursor [list [microns [$box xMin]] [microns [$box yMin]]]
  visit $root $root

  set total [llength $::order]
  for {set slice 0} {$slice < $count} {incr slice} {
    set members [lrange $::order [expr {$slice * $total / $count}] [expr {($slice + 1) * $total / $count - 1}]]
    # falling-edge registers shift first, so that no bit is lost at a change of edge
    set falling {}
    set rising {}
    foreach name $members {
      if {[lindex $::register_tree($name) 1]} {
        lappend falling $name
      } else {
        lappend rising $name
      }
    }
    set members [concat $falling $rising]
    if {[llength $members] > $::env(SCAN_MAX_LENGTH)} {
      error "scan restitch: chain $chain on $clock has [llength $members] registers, over the limit of $::env(SCAN_MAX_LENGTH)"
    }
    lappend plan [list $chain $clock $members]
    incr chain
  }
  dict unset registers $clock
}
if {[dict size $registers] > 0} {
  error "scan restitch: no chains planned for [dict keys $registers]"
}

# A chain enters behind the buffer of its scan input and leaves through the buffer of its scan output,
# where the ports have them. The old links come off before the new ones go on.
set entries {}
set exits {}
set stale {}
foreach entry $plan {
  set chain [lindex $entry 0]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    set cell [lib_cell $inst]
    if {$cell ne "" && [$cell is_buffer]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set net [$output getNet]
        }
      }
    }
  }
  lappend entries $net

  set port [$block findBTerm "scan_out\[$chain\]"]
  set exit $port
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set cell [lib_cell [$iterm getInst]]
      if {$cell ne "" && [$cell is_buffer]} {
        set exit [tree_input [$iterm getInst]]
      }
    }
  }
  dict set stale [[$exit getNet] getName] 1
  $exit disconnect
  lappend exits $exit
}
foreach members $first_chains {
  foreach name $members {
    set input [[$block findInst $name] findITerm SI]
    dict set stale [[$input getNet] getName] 1
    $input disconnect
  }
}

set table [open $::env(STAGE_DIR)/scan_chains.tsv w]
puts $table "chain\tclock\tposition\tinstance"
foreach entry $plan previous $entries exit $exits {
  lassign $entry chain clock members
  set position 0
  foreach name $members {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $table "$chain\t$clock\t$position\t[string map {\\ {}} $name]"
    incr position
  }
  $exit connect $previous
}
close $table

# buffers and inverters that fed only old links go, and so on back to the register
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} return
  set inst [[lindex [$net getITerms] 0] getInst]
  set cell [lib_cell $inst]
  if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter]) || [string match spare_* [$inst getName]]} return
  set input [[tree_input $inst] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    remove_unloaded $input
  }
}
set removed [llength [$block getInsts]]
foreach name [dict keys $stale] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded $net
  }
}
set removed [expr {$removed - [llength [$block getInsts]]}]

# every chain as wired against the plan
set figures {0 0 0.0}
set longest 0
foreach entry $plan {
  lassign $entry chain clock members
  if {[traced_chain $chain] ne $members} {
    error "scan restitch: chain $chain is not wired as planned"
  }
  lassign [chain_figures $chain $members] joins over length
  set figures [lmap total $figures figure [list $joins $over $length] { expr {$total + $figure} }]
  set longest [expr {max($longest, [llength $members])}]
  puts [format "scan restitch: chain %d on %s, %d registers, %d links between leaves, %d over %s ps, %.0f um" \
    $chain $clock [llength $members] $joins $over $::env(SCAN_LINK_SKEW) $length]
}
lassign $first_figures first_joins first_over first_length
lassign $figures joins over length
puts "scan restitch: [llength $plan] chains, the longest $longest registers, $removed buffers of old links removed"
puts [format "scan restitch: links between leaves %d, before %d; over the skew limit %d, before %d; length %.0f um, before %.0f um" \
  $joins $first_joins $over $first_over $length $first_length]

report_figures $stage [list scan_leaf_links $joins scan_leaf_links_before $first_joins scan_links_over_skew $over \
  scan_links_over_skew_before $first_over scan_link_um [format %.0f $length] scan_link_um_before [format %.0f $first_length] \
  removed_buffers $removed] 0

write_db $::env(OUT_DB)
