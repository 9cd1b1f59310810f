# ----------------------------------------------------------------------
# eco.tcl : last setup, slew and hold fixes on the routed block
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] database.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]
set build $::env(BUILD)

read_db $build/route.odb
set both_corners 1
source [file join [file dirname [info script]] libraries.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints [list read_corner_spef $build/route.spef]
apply_repair_settings

set block [ord::get_db_block]

# SRAM inputs are repaired to the margin of their class
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_clock_uncertainty -hold $sram_hold_uncertainty \
      [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$sram_clock_pin]
  }
}

puts "== before the ECO"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

# One round of edits. Cells of the routed block stay where they are; only
# new and resized cells are legalised around them. A net whose pins were
# added, removed or moved by a resize loses its wires, so that the router
# takes it anew.
proc repair_round {round} {
  global eco_setup_margin eco_hold_margin eco_slew_margin hold_buffer_percent hold_delay_cells delay_chain_guard
  global setup_repair_options hold_setup_guard sram_clock_pin sram_clock_buffer sram_clock_lead sram_pad_delay sram_pad_limit
  global eco_resize_placed
  set block [ord::get_db_block]
  set masters {}
  set placed {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed [$inst getName]
      if {!$eco_resize_placed} {
        $inst setPlacementStatus LOCKED
      }
    }
  }

  global_route -start_incremental

  # The global-route stage padded each SRAM branch on its estimates. The
  # routed extraction trims what is still early.
  if {$round == 1} {
    pad_sram_clocks eco $sram_clock_pin $sram_clock_buffer $sram_clock_lead $sram_pad_delay $sram_pad_limit
    global_connect
  }

  repair_timing -setup {*}$setup_repair_options -skip_buffer_removal -setup_margin $eco_setup_margin

  unset_dont_use $hold_delay_cells
  repair_hold $eco_hold_margin
  merge_delay_chains $hold_delay_cells $eco_hold_margin $delay_chain_guard
  set_dont_use $hold_delay_cells

  # Slew is repaired after hold, because a weak delay cell can land on a
  # wide net. The sign-off extraction reads slews a little above the
  # router's, so the limit is kept with a margin.
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

  # A locked cell cannot be resized, so where repair may resize the routed
  # cells they are locked only now, the resized ones left free to move.
  if {$eco_resize_placed} {
    foreach name $placed {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
      }
    }
  }

  detailed_placement
  # Pads that the round took out are gone from the block.
  foreach name $placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO round $round: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added,\
    [dict size $touched] nets rerouted"

  global_route -end_incremental
}

# Copies of an earlier build that took more rounds would join the census.
file delete {*}[glob -nocomplain $build/eco_round*.odb $build/eco_round*.spef]

# The new wires of a round are repaired on estimates, and once routed the
# delay cells read up to 7 ps less. Rounds repeat on the extraction of the
# last one until routed hold meets the margin, less the slack, or the
# rounds run out.
set stage eco
for {set round 1} {1} {incr round} {
  repair_round $round
  source [file join [file dirname [info script]] detail_route.tcl]
  file copy -force $build/eco.odb $build/eco_round$round.odb
  file copy -force $build/eco.spef $build/eco_round$round.spef
  set worst_hold [sta::worst_slack -min]
  puts [format "hold after round %d: %.2f ps" $round $worst_hold]
  if {$worst_hold >= $eco_hold_margin - $eco_hold_slack || $round >= $eco_rounds} {
    break
  }
}
if {$worst_hold < $eco_hold_margin - $eco_hold_slack} {
  puts [format "ECO: hold %.2f ps is below the margin of %.1f ps after %d rounds" $worst_hold $eco_hold_margin $round]
}
report_check_types -max_slew -violators
