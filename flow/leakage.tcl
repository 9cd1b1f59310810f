# ----------------------------------------------------------------------
# leakage.tcl : data cells back to higher Vt where slack allows
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] database.tcl]
set build $::env(BUILD)

read_db $build/eco.odb
set both_corners 1
source [file join [file dirname [info script]] libraries.tcl]
read_constraints [list read_corner_spef $build/eco.spef]

set db    [ord::get_db]
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_clock_uncertainty -hold $sram_hold_uncertainty \
      [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$sram_clock_pin]
  }
}

set hold_margin [expr {$eco_hold_margin - $eco_hold_slack}]
set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
puts [format "leakage: before, setup %.2f ps, hold %.2f ps" $setup_before $hold_before]

# ----------------------------------------------------------------------
# Cells that keep their Vt
# ----------------------------------------------------------------------

set handle [open $::env(APPROVED)]
set approved {}
foreach name [split [read -nonewline $handle] \n] {
  dict set approved [string trim $name] 1
}
close $handle

# Cells on a port's path keep their Vt where leakage_port_paths is 1. The
# flow's constraints, read with both corners, take other reference registers
# for the port budgets than sign-off's mode func at SS alone, and on the
# second placement seed the recovery took req1_ready from +57.7 to -2.9 ps
# in mode func at SS while the flow read it above the margin. The static
# ports (clocks, resets and test controls) reach most of the block and are
# left out of the search.
set port_cells {}
if {$leakage_port_paths} {
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $leakage_static_ports} {
      foreach cell [get_fanout -from $port -flat -only_cells] {
        dict set port_cells [get_full_name $cell] 1
      }
    }
  }
  foreach port [all_outputs] {
    foreach cell [get_fanin -to $port -flat -only_cells] {
      dict set port_cells [get_full_name $cell] 1
    }
  }
  puts "leakage: [dict size $port_cells] cells on port paths"
}

# Every cell with a pin in a clock network, or on a clock net, keeps its
# Vt. Registers and clock gates keep theirs as well, because their clock
# pins load the tree and a new master would move the clock arrivals that
# the tree stage balanced.
proc kept_reason {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  set master_name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return "not a core cell"
  }
  if {[$inst isDoNotTouch]} {
    return "dont_touch"
  }
  if {[string match spare_* $name]} {
    return "spare"
  }
  if {[string match sram_clk* $name]} {
    return "SRAM clock"
  }
  if {[regexp {^(HB|TIE|TAPCELL|DECAP|FILLER)} $master_name] || [string match hold* $name]} {
    return "hold, tie or physical cell"
  }
  if {[$master isSequential]} {
    return "register or clock gate"
  }
  if {[dict exists $::port_cells $name]} {
    return "port path"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
      return "clock network"
    }
  }
  return ""
}

proc twin_of {inst from to} {
  global approved flow_barred_cells
  set master_name [[$inst getMaster] getName]
  if {![regexp "^(.*)_ASAP7_75t_${from}\$" $master_name -> stem]} {
    return ""
  }
  set twin ${stem}_ASAP7_75t_$to
  if {![dict exists $approved $twin]} {
    return ""
  }
  if {$twin in $flow_barred_cells} {
    return ""
  }
  return $twin
}

# A list of instances may be named, and the stage then swaps those alone
# and writes its files under a name of its own. A named instance that must
# keep its Vt stops the stage.
set output leakage
set named {}
if {[info exists ::env(LEAKAGE_ONLY)] && $::env(LEAKAGE_ONLY) ne ""} {
  set handle [open $::env(LEAKAGE_ONLY)]
  foreach line [split [read -nonewline $handle] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} {
      dict set named $line 1
    }
  }
  close $handle
  set output leakage_named
  set refused 0
  foreach name [dict keys $named] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "leakage: refused $name, no such instance"
      incr refused
      continue
    }
    set reason [kept_reason $inst]
    if {$reason eq ""} {
      set twins [lmap {from to} $leakage_swaps {twin_of $inst $from $to}]
      if {[join $twins ""] eq ""} {
        set reason "no approved twin that the flow allows"
      }
    }
    if {$reason ne ""} {
      puts "leakage: refused $name ([[$inst getMaster] getName]), $reason"
      incr refused
    }
  }
  if {$refused} {
    error "leakage: $refused named instances must keep their Vt"
  }
}

set eligible {}
set kept {}
foreach inst [$block getInsts] {
  if {[dict size $named] && ![dict exists $named [$inst getName]]} {
    continue
  }
  set reason [kept_reason $inst]
  if {$reason eq ""} {
    lappend eligible $inst
  } elseif {[regexp {_ASAP7_75t_S?L$} [[$inst getMaster] getName]]} {
    dict incr kept $reason
  }
}
dict for {reason count} $kept {
  puts "leakage: $count LVT and SLVT cells kept, $reason"
}

# ----------------------------------------------------------------------
# Slack and reverts
# ----------------------------------------------------------------------

# Worst slack through a cell, taken on its outputs. A cell on no timed
# path reads a huge slack.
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

# Worst path of every end under the margin, by end name
proc failing_ends {kind margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max [expr {$margin - 0.005}]] {
    dict set ends [get_full_name [get_property $path endpoint]] $path
  }
  return $ends
}

set ends_before(max) [dict map {end path} [failing_ends max $leakage_setup_margin] {get_property $path slack}]
set ends_before(min) [dict map {end path} [failing_ends min $hold_margin] {get_property $path slack}]

# Pins whose slew is over their limit less the margin (percent), with
# that slew. The timer lists pins worst first, met or not.
proc slew_faults {margin} {
  set faults {}
  for {set count 500} {1} {set count [expr {4 * $count}]} {
    with_output_to_variable text {report_check_types -max_slew -max_count $count}
    set rows 0
    set under 0
    foreach line [split $text \n] {
      if {[scan $line "%s %f %f" pin limit slew] != 3} {
        continue
      }
      incr rows
      if {$slew <= $limit * (1.0 - $margin / 100.0)} {
        set under 1
      } elseif {![dict exists $faults $pin] || $slew > [dict get $faults $pin]} {
        dict set faults $pin $slew
      }
    }
    if {$under || $rows < $count} {
      return $faults
    }
  }
}

# A higher Vt slows the cell's edges, and setup and hold do not show it
# where the path has slack: the RVT twin of an SLVT INVx3 that drives
# 268 um to four SRAM inputs read 328.8 ps at SS against the limit of
# 320 ps. Every pin is held to its limit less the ECO's slew margin, as
# far as it read under that before the stage.
set slews_before [slew_faults $eco_slew_margin]
set slew_reverted 0
puts "leakage: [dict size $slews_before] pins over the slew limit less $eco_slew_margin% before"

proc set_master {inst master_name} {
  $inst swapMaster [$::db findMaster $master_name]
}

# Swapped cells near a path, nearest first: on it (level 0), loading its
# nets (1), driving or loading the side inputs of its cells, one more stage
# back each level (2 to 4), and last anywhere in the fan-in of its end or
# loading a net of that fan-in (5). The timer keeps one slew a pin, the
# worst of every arc into it, so a slower side input slows the path too.
proc swapped_near {path level} {
  global swapped
  set near {}
  set on_path {}
  set front {}
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL"} {
      continue
    }
    dict set on_path $iterm 1
    set inst [$iterm getInst]
    if {![dict exists $near [$inst getName]]} {
      dict set near [$inst getName] 1
      lappend front $inst
    }
  }
  if {$level >= 5} {
    set front {}
    foreach cell [get_fanin -to [get_property $path endpoint] -flat -only_cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL"} {
        lappend front $inst
      }
    }
  }
  if {$level >= 1} {
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          foreach load [$net getITerms] {
            dict set near [[$load getInst] getName] 1
          }
        }
      }
    }
  }
  for {set depth 2} {$depth <= $level && $level < 5} {incr depth} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || [dict exists $on_path $iterm] || $net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          dict set near [[$load getInst] getName] 1
        }
        set driver [driver_of $net]
        if {$driver ne "" && ![dict exists $near [[$driver getInst] getName]]} {
          dict set near [[$driver getInst] getName] 1
          lappend next [$driver getInst]
        }
      }
    }
    set front $next
  }
  set found {}
  foreach name [dict keys $near] {
    if {[dict exists $swapped $name]} {
      lappend found $name
    }
  }
  return $found
}

# An end under the margin that reads worse than before the stage takes
# back the swapped cells near its worst path, searching deeper where none
# is found. Cells of the last batch go back first, because the batches
# before it had left the path above the margin. This repeats until no end
# has fallen.
proc revert_fallen {kind margin} {
  global swapped ends_before
  set reverted 0
  for {set pass 1} {$pass <= 20} {incr pass} {
    set culprits {}
    set unexplained 0
    dict for {end path} [failing_ends $kind $margin] {
      set slack [get_property $path slack]
      if {[dict exists $ends_before($kind) $end] && $slack >= [dict get $ends_before($kind) $end] - 0.005} {
        continue
      }
      set found {}
      for {set level 0} {$level <= 5 && ![llength $found]} {incr level} {
        set found [swapped_near $path $level]
      }
      set latest [lmap name $found {expr {[dict exists $::batch_cells $name] ? $name : [continue]}}]
      if {[llength $latest]} {
        set found $latest
      }
      set class [expr {[dict exists $ends_before($kind) $end] ? "under" : "new"}]
      dict incr ::revert_levels "$kind $class [expr {$level - 1}]" [llength $found]
      foreach name $found {
        dict set culprits $name 1
      }
      if {![llength $found]} {
        incr unexplained
      }
    }
    if {![dict size $culprits]} {
      break
    }
    foreach name [dict keys $culprits] {
      set_master [$::block findInst $name] [lindex [dict get $swapped $name] 0]
      dict unset swapped $name
      dict set ::tried $name 1
    }
    incr reverted [dict size $culprits]
  }
  set ::unexplained($kind) $unexplained
  if {$unexplained} {
    puts "leakage: $unexplained $kind ends fell with no swapped cell near their paths"
  }
  return $reverted
}

# A pin whose slew fell over the limit less the margin takes back the
# swapped cells on its net, and failing those, the swapped drivers of the
# inputs of its net's driver.
proc revert_slew {margin} {
  global swapped slews_before
  set reverted 0
  for {set pass 1} {$pass <= 20} {incr pass} {
    set culprits {}
    set unexplained 0
    dict for {name slew} [slew_faults $margin] {
      if {[dict exists $slews_before $name] && $slew <= [dict get $slews_before $name] + 0.05} {
        continue
      }
      set pin [get_pins [string map {[ \\[ ] \\]} $name]]
      set net [[sta::sta_to_db_pin $pin] getNet]
      set cells [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
      set found [lmap cell $cells {expr {[dict exists $swapped $cell] ? $cell : [continue]}}]
      set driver [driver_of $net]
      if {![llength $found] && $driver ne ""} {
        foreach iterm [[$driver getInst] getITerms] {
          set input [$iterm getNet]
          if {![$iterm isInputSignal] || $input eq "NULL" || [driver_of $input] eq ""} {
            continue
          }
          set cell [[[driver_of $input] getInst] getName]
          if {[dict exists $swapped $cell]} {
            lappend found $cell
          }
        }
      }
      foreach cell $found {
        dict set culprits $cell 1
      }
      if {![llength $found]} {
        incr unexplained
      }
    }
    if {![dict size $culprits]} {
      break
    }
    foreach cell [dict keys $culprits] {
      set_master [$::block findInst $cell] [lindex [dict get $swapped $cell] 0]
      dict unset swapped $cell
      dict set ::tried $cell 1
    }
    incr reverted [dict size $culprits]
  }
  incr ::slew_reverted $reverted
  set ::unexplained(slew) $unexplained
  if {$unexplained} {
    puts "leakage: $unexplained pins fell over the slew limit with no swapped cell near them"
  }
  return $reverted
}

# ----------------------------------------------------------------------
# Swaps in batches
# ----------------------------------------------------------------------

# Each pass takes one Vt pair of the settings. A batch swaps every cell
# of the pair whose setup slack at SS clears the margin by the step, and
# the reverts follow before the next step. A reverted cell is not tried
# again in the same pass.
set swapped {}
set batch_cells {}
set revert_levels {}
foreach {from to} $leakage_swaps {
  set tried {}
  foreach step $leakage_batch_steps {
    set batch 0
    set batch_cells {}
    foreach inst $eligible {
      set name [$inst getName]
      if {[dict exists $tried $name]} {
        continue
      }
      set twin [twin_of $inst $from $to]
      if {$twin eq "" || [cell_slack $inst max] < $leakage_setup_margin + $step} {
        continue
      }
      set original [expr {[dict exists $swapped $name] ? [lindex [dict get $swapped $name] 0] \
                                                        : [[$inst getMaster] getName]}]
      set_master $inst $twin
      dict set swapped $name [list $original $twin]
      dict set batch_cells $name 1
      incr batch
    }
    set reverted [revert_fallen max $leakage_setup_margin]
    incr reverted [revert_fallen min $hold_margin]
    incr reverted [revert_slew $eco_slew_margin]
    puts [format "leakage: %s to %s, step %3d ps: %5d swapped, %4d reverted, setup %.2f ps, hold %.2f ps" \
      $from $to $step $batch $reverted [sta::worst_slack -max] [sta::worst_slack -min]]
  }
}

# Reverts until no end has fallen under either margin. An end that falls
# with no swapped cell in its fan-in was moved by something that the
# stage does not control, and the stage fails on it.
for {set pass 1} {$pass <= 10} {incr pass} {
  set reverted [expr {[revert_fallen max $leakage_setup_margin] + [revert_fallen min $hold_margin] \
                      + [revert_slew $eco_slew_margin]}]
  if {!$reverted} {
    break
  }
  puts "leakage: final pass $pass, $reverted reverted"
}
if {$reverted || $unexplained(max) || $unexplained(min) || $unexplained(slew)} {
  error "leakage: ends or slews still fall under the margins after $pass final passes"
}

dict for {key count} [lsort -stride 2 -index 0 $revert_levels] {
  lassign $key kind class level
  puts [format "leakage: %s ends %s the margin before, %5d cells taken back at level %d" \
    $kind [expr {$class eq "under" ? "under" : "over"}] $count $level]
}

set setup_after [sta::worst_slack -max]
set hold_after  [sta::worst_slack -min]
puts [format "leakage: after, setup %.2f ps, hold %.2f ps" $setup_after $hold_after]
puts "leakage: [dict size [slew_faults $eco_slew_margin]] pins over the slew limit less $eco_slew_margin% after,\
  $slew_reverted swaps taken back for slew"

# ----------------------------------------------------------------------
# Swap list and databases
# ----------------------------------------------------------------------

set handle [open $build/${output}_swaps.txt w]
set pairs {}
foreach name [lsort [dict keys $swapped]] {
  lassign [dict get $swapped $name] original twin
  regexp {_ASAP7_75t_(\w+)$} $original -> from
  regexp {_ASAP7_75t_(\w+)$} $twin -> to
  dict incr pairs "$from $to"
  puts $handle "$name $original $twin"
}
close $handle
dict for {pair count} $pairs {
  puts "leakage: swapped [lindex $pair 0] to [lindex $pair 1]: $count"
}

set handle [open $build/${output}_flow.txt w]
puts $handle [format "setup_margin %.1f" $leakage_setup_margin]
puts $handle [format "hold_margin %.1f" $hold_margin]
puts $handle [format "setup_before %.2f" $setup_before]
puts $handle [format "hold_before %.2f" $hold_before]
puts $handle [format "setup_after %.2f" $setup_after]
puts $handle [format "hold_after %.2f" $hold_after]
dict for {pair count} $pairs {
  puts $handle "swapped [join $pair " "] $count"
}
close $handle

write_db $build/$output.odb
write_def $build/$output.def

set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $build/$output.v
