# ----------------------------------------------------------------------
# hold_repair.tcl : hold repair with the fewest delay cells
# ----------------------------------------------------------------------

# Delay of each delay cell at FF with a light load and a sharp input, in
# ps, from the FF view. Only the ratios count: a chain's new cells are
# sized by its own measured delay scaled by these.
set delay_cell_weights {
  HB1xp67 14.8
  HB2xp67 21.7
  HB3xp67 29.4
  HB4xp67 37.8
}

proc delay_cell_weight {master} {
  global delay_cell_weights
  foreach {prefix weight} $delay_cell_weights {
    if {[string match ${prefix}_* $master]} {
      return $weight
    }
  }
  return ""
}

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight]}
}

proc fast_arrival {pin} {
  set pin [get_pins [string map {[ \\[ ] \\]} $pin]]
  expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}
}

# Series chains of delay cells: each link drives the next cell alone.
proc delay_chains {delay_cells} {
  set block [ord::get_db_block]
  set next {}
  set linked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $delay_cells} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMaster] getName] in $delay_cells} {
      dict set next [$inst getName] [lindex $loads 0]
      dict set linked [[lindex $loads 0] getName] 1
    }
  }
  set chains {}
  dict for {name successor} $next {
    if {[dict exists $linked $name]} {
      continue
    }
    set chain [list [$block findInst $name] $successor]
    while {[dict exists $next [[lindex $chain end] getName]]} {
      lappend chain [dict get $next [[lindex $chain end] getName]]
    }
    lappend chains $chain
  }
  return $chains
}

# Replaces each series chain of delay cells by the one or two delay cells
# of least area whose delay still keeps the chain's endpoints at the
# margin. The chain's delay at FF is measured, its slack beyond the margin
# is given back, and the rest is scaled over the cells' weights with a
# guard, so that setup never loses. Chains whose endpoints miss the margin
# are left to the next repair.
proc merge_delay_chains {delay_cells margin guard} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set candidates {}
  foreach first $delay_cells {
    lappend candidates [list $first]
    foreach second $delay_cells {
      if {[lsearch $delay_cells $second] >= [lsearch $delay_cells $first]} {
        lappend candidates [list $first $second]
      }
    }
  }

  set plans {}
  foreach chain [delay_chains $delay_cells] {
    set head [lindex $chain 0]
    set tail [lindex $chain end]
    set slack [get_property [get_pins [string map {[ \\[ ] \\]} [$tail getName]]/Y] slack_min]
    if {$slack eq "" || $slack < $margin} {
      continue
    }
    set delay [expr {[fast_arrival [$tail getName]/Y] - [fast_arrival [$head getName]/A]}]
    set weight 0.0
    set area 0.0
    foreach inst $chain {
      set weight [expr {$weight + [delay_cell_weight [[$inst getMaster] getName]]}]
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
    set needed [expr {($delay - ($slack - $margin) + $guard) * $weight / $delay}]
    set best ""
    set best_area $area
    foreach candidate $candidates {
      if {[llength $candidate] > [llength $chain]} {
        continue
      }
      set candidate_weight 0.0
      set candidate_area 0.0
      foreach master $candidate {
        set candidate_weight [expr {$candidate_weight + [delay_cell_weight $master]}]
        set candidate_area [expr {$candidate_area + [master_area [$db findMaster $master]]}]
      }
      if {$candidate_weight >= $needed && $candidate_area < $best_area} {
        set best $candidate
        set best_area $candidate_area
      }
    }
    if {$best ne ""} {
      lappend plans [list [lmap inst $chain {$inst getName}] $best]
    }
  }

  # Cells of a merged chain are placed anew, and their nets lose any wires.
  set removed 0
  foreach plan $plans {
    lassign $plan names masters
    set keep [lrange $names 0 [expr {[llength $masters] - 1}]]
    set drop [lrange $names [llength $masters] end]
    foreach name $keep master $masters {
      set inst [$block findInst $name]
      if {[[$inst getMaster] getName] ne $master} {
        replace_cell $name $master
      }
      $inst setPlacementStatus PLACED
    }
    if {[llength $drop] > 0} {
      remove_buffers {*}$drop
      incr removed [llength $drop]
    }
    foreach name $keep {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  # The weights are taken at a light load, so a merged chain can come out
  # short of its margin. Its smallest cell is then made one size larger,
  # which costs far less than the delay cell that repair would add.
  set upsized 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set short 0
    foreach plan $plans {
      lassign $plan names masters
      set keep [lrange $names 0 [expr {[llength $masters] - 1}]]
      set tail [lindex $keep end]
      set slack [get_property [get_pins [string map {[ \\[ ] \\]} $tail]/Y] slack_min]
      if {$slack eq "" || $slack >= $margin} {
        continue
      }
      set smallest ""
      foreach name $keep {
        set master [[[$block findInst $name] getMaster] getName]
        set index [lsearch $delay_cells $master]
        if {$index < [llength $delay_cells] - 1 && ($smallest eq "" || $index < [lindex $smallest 1])} {
          set smallest [list $name $index]
        }
      }
      if {$smallest ne ""} {
        lassign $smallest name index
        replace_cell $name [lindex $delay_cells [expr {$index + 1}]]
        incr upsized
        incr short
      }
    }
    if {$short == 0} {
      break
    }
  }
  puts [format "delay chains: %d merged, %d delay cells removed, %d made larger" \
    [llength $plans] $removed $upsized]
  return [llength $plans]
}

# ----------------------------------------------------------------------
# Hold repair with a guard on setup
# ----------------------------------------------------------------------

# Every hold repair keeps hold_setup_guard of setup at SS.
proc repair_hold {margin} {
  global hold_setup_guard hold_buffer_percent
  repair_timing -hold -setup_margin $hold_setup_guard -hold_margin $margin {*}$::env(HOLD_REPAIR_OPTIONS) \
    -max_buffer_percent $hold_buffer_percent
}
