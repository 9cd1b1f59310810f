# ----------------------------------------------------------------------
# touchup.tcl : lower Vt on the last setup misses
# ----------------------------------------------------------------------

# The ECO and the leakage recovery time the block on the flow's constraints
# with both corners loaded, which take other reference registers for the
# port budgets than sign-off's mode func at SS alone, and a port path can
# then end a few ps short at sign-off. This step times each mode at one
# corner, as sign-off does. Step pick lowers the Vt of cells on the paths
# that miss the setup margin in mode func at SS, step hold takes back each
# swap that leaves a cell under the hold margin at FF, in the mode named,
# and step write applies the list to the stage's database. Vt twins share
# their footprint, so no wire moves.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] port_slacks.tcl]
set build $::env(BUILD)
set step  $::env(TOUCHUP_STEP)
set list  $build/touchup_swaps.txt

read_db $build/leakage.odb
set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Swap list
# ----------------------------------------------------------------------

proc set_master {inst master_name} {
  $inst swapMaster [$::db findMaster $master_name]
}

proc read_swaps {} {
  set swaps {}
  if {[file exists $::list]} {
    set handle [open $::list]
    foreach line [split [read -nonewline $handle] \n] {
      if {[llength $line] == 3} {
        dict set swaps {*}$line
      }
    }
    close $handle
  }
  return $swaps
}

proc write_swaps {swaps} {
  set handle [open $::list w]
  foreach name [lsort [dict keys $swaps]] {
    puts $handle "$name [dict get $swaps $name]"
  }
  close $handle
}

# Each line holds the instance, its master before and its master after.
proc apply_swaps {swaps} {
  foreach {name masters} $swaps {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $masters 0]} {
      error "touch-up: $name is not a [lindex $masters 0] in the database"
    }
    set_master $inst [lindex $masters 1]
  }
}

if {$step eq "write"} {
  set swaps [read_swaps]
  apply_swaps $swaps
  puts "touch-up: [dict size $swaps] cells to a lower Vt"
  write_db $build/leakage.odb
  write_def $build/leakage.def
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
      dict set physical [$master getName] 1
    }
  }
  write_verilog -remove_cells [dict keys $physical] $build/leakage.v
  exit
}

# ----------------------------------------------------------------------
# One mode at one corner
# ----------------------------------------------------------------------

set mode   $::env(MODE)
set corner $::env(CORNER)
foreach liberty [corner_liberty_files $corner] {
  read_liberty $liberty
}
read_spef $build/eco.spef
set ::clock_tree_built 1
read_sdc constraints/seim_asr_$mode.sdc
set_propagated_clock [all_clocks]

# The SRAM inputs keep the ECO's hold uncertainty, as in the leakage checks
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_clock_uncertainty -hold $sram_hold_uncertainty \
      [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$sram_clock_pin]
  }
}

set hold_margin [expr {$eco_hold_margin - $eco_hold_slack}]

# Worst slack through a cell, taken on its outputs
proc cell_slack {inst kind} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [sta::db_to_sta_pin $iterm] slack_$kind]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# ----------------------------------------------------------------------
# Step hold
# ----------------------------------------------------------------------

if {$step eq "hold"} {
  set swaps [read_swaps]
  apply_swaps $swaps
  set kept {}
  set taken 0
  foreach name [lsort [dict keys $swaps]] {
    set inst [$block findInst $name]
    set slack [cell_slack $inst min]
    if {$slack < $hold_margin} {
      set_master $inst [lindex [dict get $swaps $name] 0]
      incr taken
      puts [format "touch-up: %s back, hold %.2f ps in %s at %s" $name $slack $mode $corner]
    } else {
      dict set kept $name [dict get $swaps $name]
    }
  }
  write_swaps $kept
  puts [format "touch-up: %d of %d swaps kept, hold %.2f ps in %s at %s" \
          [dict size $kept] [dict size $swaps] [sta::worst_slack -min] $mode $corner]
  exit
}

# ----------------------------------------------------------------------
# Step pick
# ----------------------------------------------------------------------

set handle [open $::env(APPROVED)]
set approved {}
foreach name [split [read -nonewline $handle] \n] {
  dict set approved [string trim $name] 1
}
close $handle

# Registers, clock gates, the clock network, spares and physical cells
# keep their masters. Hold delay cells and port paths may change.
proc may_swap {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]
      || [string match spare_* [$inst getName]] || [$master isSequential]
      || [regexp {^(TIE|TAPCELL|DECAP|FILLER)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
      return 0
    }
  }
  return 1
}

proc lower_twin {inst} {
  global approved flow_barred_cells touchup_swaps
  set master_name [[$inst getMaster] getName]
  foreach {from to} $touchup_swaps {
    if {[regexp "^(.*)_ASAP7_75t_${from}\$" $master_name -> stem]} {
      set twin ${stem}_ASAP7_75t_$to
      if {[dict exists $approved $twin] && $twin ni $flow_barred_cells} {
        return $twin
      }
    }
  }
  return ""
}

proc failing_ends {margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max [expr {$margin - 0.005}]] {
    dict set ends [get_full_name [get_property $path endpoint]] $path
  }
  return $ends
}

# On each path under the margin, the cell with the largest delay that has
# a lower-Vt twin goes to it, one cell a path in each round.
set swaps [read_swaps]
set setup_before [sta::worst_slack -max]
for {set round 1} {$round <= $touchup_rounds} {incr round} {
  set ends [failing_ends $touchup_setup_margin]
  set changed 0
  dict for {end path} $ends {
    set best ""
    set best_delay -1
    set arrival_in ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [$iterm isOutputSignal] && $arrival_in ne ""} {
        set inst [$iterm getInst]
        set delay [expr {$arrival - $arrival_in}]
        if {$delay > $best_delay && [may_swap $inst] && [lower_twin $inst] ne ""} {
          set best $inst
          set best_delay $delay
        }
      }
      set arrival_in $arrival
    }
    if {$best ne "" && [dict size $swaps] < $touchup_limit} {
      set name [$best getName]
      set original [[$best getMaster] getName]
      set twin [lower_twin $best]
      set_master $best $twin
      if {[dict exists $swaps $name]} {
        set original [lindex [dict get $swaps $name] 0]
      }
      dict set swaps $name [list $original $twin]
      incr changed
    }
  }
  puts [format "touch-up: round %d, %d ends under %.1f ps, %d swaps, worst setup %.2f ps" \
          $round [dict size $ends] $touchup_setup_margin $changed [sta::worst_slack -max]]
  if {$changed == 0} {
    break
  }
}
write_swaps $swaps
puts [format "touch-up: setup %.2f to %.2f ps in %s at %s, %d swaps" \
        $setup_before [sta::worst_slack -max] $mode $corner [dict size $swaps]]
