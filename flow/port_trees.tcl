# ----------------------------------------------------------------------
# port_trees.tcl : fixed buffer trees of static control inputs
# ----------------------------------------------------------------------

# A static input such as test_mode runs from its pin at the die's edge to a
# few gates far inside. Slew repair buffers such a wire every 15 to 20 um
# and takes no notice of its delay, so the wire is built here once as a
# trunk of strong buffers, a given distance apart, that ends in one buffer
# for each group of loads. The buffers and nets are dont_touch, so no later
# repair changes them.

proc tree_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc timer_pin {iterm} {
  get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Loads of a port's net, looking through the buffers that placement put in,
# which are removed. Inverters stay, since they carry the other polarity.
proc port_tree_loads {net} {
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend buffers [$inst getName]
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $buffers]} {
    remove_buffers {*}[lmap name $buffers {string map {\\ {}} $name}]
  }
  return [llength $buffers]
}

# Groups of loads that lie within the reach (um) of the first load of each
# group
proc load_groups {net reach dbu} {
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set place [tree_location [$iterm getInst]]
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] anchor members
      if {abs([lindex $place 0] - [lindex $anchor 0]) + abs([lindex $place 1] - [lindex $anchor 1]) <= $reach * $dbu} {
        lappend members $iterm
        lset groups $index [list $anchor $members]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $place [list $iterm]]
    }
  }
  return $groups
}

proc centroid {places} {
  set x 0
  set y 0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
}

# Builds the tree of one input port and returns its buffers.
proc build_port_tree {port buffer_master spacing reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set removed [port_tree_loads $net]
  set net [[$block findBTerm $port] getNet]
  set box [$bterm getBBox]
  set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]

  # One buffer at the middle of each group of loads
  set buffers {}
  set hubs {}
  foreach group [load_groups $net $reach $dbu] {
    set members [lindex $group 1]
    set middle [centroid [lmap iterm $members {tree_location [$iterm getInst]}]]
    set pins [lmap iterm $members {timer_pin $iterm}]
    set hub [insert_buffer -buffer_cell $buffer_master -load_pins $pins \
      -location [list [expr {[lindex $middle 0] / double($dbu)}] [expr {[lindex $middle 1] / double($dbu)}]] \
      -buffer_name ${port}_tree -net_name ${port}_tree]
    lappend buffers $hub
    lappend hubs [list $middle [get_pins [get_full_name $hub]/A]]
  }

  # Trunk from the pin to the group nearest to it, whose last buffer drives
  # every group's buffer, first along the edge that the pin stands on and
  # then across, one buffer each spacing (um), built back from the far end
  set target {}
  foreach hub $hubs {
    set place [lindex $hub 0]
    set distance [expr {abs([lindex $place 0] - [lindex $pin 0]) + abs([lindex $place 1] - [lindex $pin 1])}]
    if {![llength $target] || $distance < $nearest} {
      set target $place
      set nearest $distance
    }
  }
  set load_pins [lmap hub $hubs {lindex $hub 1}]
  set along [expr {abs([lindex $target 0] - [lindex $pin 0]) + abs([lindex $target 1] - [lindex $pin 1])}]
  set steps [expr {int(floor($along / ($spacing * $dbu)))}]
  for {set step $steps} {$step >= 0} {incr step -1} {
    set distance [expr {$step * $spacing * $dbu}]
    set run_x [expr {abs([lindex $target 0] - [lindex $pin 0])}]
    set sign_x [expr {[lindex $target 0] >= [lindex $pin 0] ? 1 : -1}]
    set sign_y [expr {[lindex $target 1] >= [lindex $pin 1] ? 1 : -1}]
    if {$distance <= $run_x} {
      set place [list [expr {[lindex $pin 0] + $sign_x * $distance}] [lindex $pin 1]]
    } else {
      set place [list [lindex $target 0] [expr {[lindex $pin 1] + $sign_y * ($distance - $run_x)}]]
    }
    set trunk [insert_buffer -buffer_cell $buffer_master -load_pins $load_pins -load_pins_on_diff_nets \
      -location [list [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]] \
      -buffer_name ${port}_trunk -net_name ${port}_trunk]
    lappend buffers $trunk
    set load_pins [list [get_pins [get_full_name $trunk]/A]]
  }

  foreach buffer $buffers {
    set inst [$block findInst [get_full_name $buffer]]
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  [[$block findBTerm $port] getNet] setDoNotTouch 1
  puts "port tree $port: $removed buffers removed, [llength $hubs] groups, [expr {[llength $buffers] - [llength $hubs]}] trunk buffers"
  return $buffers
}
