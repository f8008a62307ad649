source flow/clock_tree.tcl

set core [[ord::get_db_block] getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc buffer_tree {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend buffers $inst
    set next [output_net $inst]
    if {$next ne "NULL"} {
      lappend buffers {*}[buffer_tree $next]
    }
  }
  return $buffers
}

proc load_region {iterm} {
  global core_x core_y
  set inst [$iterm getInst]
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return [$group getName]
  }
  lassign [$inst getLocation] x y
  return "open_[expr {$y >= $core_y ? "north" : "south"}][expr {$x >= $core_x ? "east" : "west"}]"
}

proc plan_region_tree {net prefix} {
  set buffers [lmap inst [buffer_tree $net] { $inst getName }]
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
  set regions {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    dict lappend regions [load_region $iterm] $iterm
  }
  foreach region [lsort [dict keys $regions]] {
    set iterms [dict get $regions $region]
    if {[llength $iterms] < $::env(REGION_TREE_MIN_LOADS)} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $iterms]
    set location [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
    insert_buffer -buffer_cell $::env(REGION_TREE_CELL) -load_pins [get_pins [lmap iterm $iterms { pin_name $iterm }]] \
      -location $location -buffer_name ${prefix}_$region -net_name ${prefix}_$region
    puts "region tree: $prefix $region, $count loads"
  }
}

proc core_reset_net {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match $::env(CORE_RESET_SYNC) [$inst getName]]} {
      set net [output_net $inst]
      if {$net ne "NULL"} {
        return $net
      }
    }
  }
  error "region tree: no output of $::env(CORE_RESET_SYNC)"
}
