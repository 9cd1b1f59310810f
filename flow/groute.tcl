# ----------------------------------------------------------------------
# groute.tcl : global route, channel load and timing on routes
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] database.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]
set build $::env(BUILD)

read_db $build/cts.odb
set both_corners 1
source [file join [file dirname [info script]] libraries.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
apply_repair_settings

# The router weighs nets by their slack, so the constraints are read on the
# tree's estimates first, as the tree stage read them.
read_constraints {estimate_parasitics -placement}

# ----------------------------------------------------------------------
# Capacity
# ----------------------------------------------------------------------

foreach {layer adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

global_route -verbose \
  -congestion_iterations $groute_iterations \
  -congestion_report_file $build/groute_congestion.rpt \
  -guide_file $build/groute.guide \
  -allow_congestion

# ----------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------

# Nets that cross an SRAM pair come out far longer on the routes than on
# the placement estimate, so setup and hold are repaired again here and
# the nets that changed are routed anew. The constraints are read again on
# the routes' estimates, so that the port delays take the reference
# register that these give.
read_constraints {estimate_parasitics -global_routing}
puts "== before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

global_route -start_incremental

# ----------------------------------------------------------------------
# SRAM clock pads
# ----------------------------------------------------------------------

# The tree stage brings each SRAM clock early, and each branch is padded
# here up to its target on the global routes.
pad_sram_clocks groute $sram_clock_pin $sram_clock_buffer $sram_clock_lead $sram_pad_delay $sram_pad_limit
global_connect
detailed_placement

# Legalization leaves placement estimates on the nets of the cells that it
# moved, which read far less wire than their routes: the repair below took
# the long paths into the lanes' output words to have up to 110 ps of slack
# that they lacked. Where the setting asks for it, every net is estimated on
# the routes again first.
if {$groute_estimate_again} {
  estimate_parasitics -global_routing
}

repair_design

# Setup repair takes back every change that costs hold slack at an end
# that misses hold, and the test_mode paths to the outputs then stay up to
# 100 ps short. Ends that miss on these estimates are repaired to 0 first.
unset_dont_use $hold_delay_cells
repair_hold 0
set_dont_use $hold_delay_cells

# Setup repair keeps every buffer. A buffer that it takes out of the long
# test_mode wire leaves a slew fault, which the slew repair below mends with
# weak buffers and no regard to timing, and the test_mode paths to the
# outputs then miss their bound. Its finish is left out too, because that
# sizes every cell for area on these estimates, and the output registers of
# the lanes lost up to 35 ps after the incremental route.
repair_timing -setup {*}$setup_repair_options -skip_buffer_removal -skip_last_gasp -setup_margin $setup_margin

# Hold is repaired here only where it misses the ECO's margin by more than
# global-route estimates can differ from the routes, so that the routes
# find no delay cell of this stage unneeded.
set groute_hold_margin [expr {$eco_hold_margin - $groute_hold_error}]
unset_dont_use $hold_delay_cells
repair_hold $groute_hold_margin
merge_delay_chains $hold_delay_cells $groute_hold_margin $delay_chain_guard
set_dont_use $hold_delay_cells

# A weak delay cell ahead of a wide net breaks the slew limit, so the
# design is repaired once more after hold.
repair_design
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/groute_congestion.rpt
write_guides $build/groute.guide

# ----------------------------------------------------------------------
# Channel load
# ----------------------------------------------------------------------

# Nets whose guides cross the middle of each channel, by vertical layer,
# against the tracks inside the channel. A guide is a gcell wide, so a net
# routed over the macro beside the channel can count too.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set vertical_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL"
      && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    lappend vertical_layers $layer
  }
}

set channels {}
foreach blockage [$block getBlockages] {
  set box [[$blockage getBBox] getBox]
  if {[$box dy] > 4 * [$box dx]} {
    lappend channels $box
  }
}

set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    set index 0
    foreach channel $channels {
      set middle [expr {([$channel yMin] + [$channel yMax]) / 2}]
      if {[$box xMin] < [$channel xMax] && [$box xMax] > [$channel xMin]
          && [$box yMin] <= $middle && [$box yMax] >= $middle} {
        dict set crossing $index,$layer [$net getName] 1
      }
      incr index
    }
  }
}

set table [open $build/groute_channels.txt w]
set header [format "%-7s %-22s" Channel "x (um)"]
foreach layer $vertical_layers {
  append header [format " %12s" "[$layer getName] nets/trk"]
}
append header [format " %12s" "All nets/trk"]
puts $table $header
set index 0
foreach channel $channels {
  set line [format "%-7d %9.3f - %9.3f" $index \
    [expr {double([$channel xMin]) / $dbu}] [expr {double([$channel xMax]) / $dbu}]]
  set all_nets {}
  set all_tracks 0
  foreach layer $vertical_layers {
    set name [$layer getName]
    set nets [expr {[dict exists $crossing $index,$name] ? [dict size [dict get $crossing $index,$name]] : 0}]
    set tracks [expr {[$channel dx] / [$layer getPitchX]}]
    if {[dict exists $crossing $index,$name]} {
      set all_nets [dict merge $all_nets [dict get $crossing $index,$name]]
    }
    incr all_tracks $tracks
    append line [format " %5d / %4d" $nets $tracks]
  }
  append line [format " %5d / %4d" [dict size $all_nets] $all_tracks]
  puts $table $line
  incr index
}
close $table
set handle [open $build/groute_channels.txt]
puts [read $handle]
close $handle

# ----------------------------------------------------------------------
# Timing on the routes
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
source [file join [file dirname [info script]] timing_report.tcl]

write_db $build/groute.odb
