# ----------------------------------------------------------------------
# route.tcl : detailed route and timing on the wires
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)

read_db $build/groute.odb
set both_corners 1
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set stage route
source [file join [file dirname [info script]] detail_route.tcl]
