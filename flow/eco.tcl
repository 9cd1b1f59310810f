# ----------------------------------------------------------------------
# eco.tcl : last slew and hold fixes on the routed block
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)

read_db $build/route.odb
set both_corners 1
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $build/route.spef
}

set block [ord::get_db_block]

puts "== before the ECO"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

# Cells of the routed block stay where they are; only new and resized
# cells are legalised around them.
set masters {}
set placed {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental

unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_delay_cells

# Slew is repaired after hold, because a weak delay cell can land on a wide
# net. The sign-off extraction reads slews a little above the router's, so
# the limit is kept with a margin.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

# A net whose pins were added, removed or moved by a resize loses its
# wires, so that the router takes it anew.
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
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, [dict size $touched] nets rerouted"

global_route -end_incremental

set stage eco
source [file join [file dirname [info script]] detail_route.tcl]
report_check_types -max_slew -violators
