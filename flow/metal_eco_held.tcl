# ----------------------------------------------------------------------
# metal_eco_held.tcl : route touched nets around held wiring
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set out $::env(ECO_LAYOUT)

# The held wiring is written as special nets, which only DEF can carry
# into a new session.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $out/scratch.def
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_SIGNAL_LAYERS)

global_route
set route_name held
source [file join [file dirname [info script]] metal_eco_route.tcl]
write_def $out/scratch_routed.def
