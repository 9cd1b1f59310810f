# ----------------------------------------------------------------------
# route.tcl : detailed route and timing on the wires
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] database.tcl]
set build $::env(BUILD)

read_db $build/groute.odb
set both_corners 1
source [file join [file dirname [info script]] libraries.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The router takes no timing, so the constraints are read on the
# extraction of its wires.
set stage route
source [file join [file dirname [info script]] detail_route.tcl]
