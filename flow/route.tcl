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

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

detailed_route \
  -output_drc $build/route_drc.rpt \
  -droute_end_iter $route_iterations \
  -droute_time_limit $route_time_limit \
  -verbose 1

write_db $build/route.odb
write_def $build/route.def

set violations 0
if {[file exists $build/route_drc.rpt]} {
  set handle [open $build/route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "router violations left: $violations"

# ----------------------------------------------------------------------
# Timing on the wires
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $build/route.spef
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $build/route.spef
}
source [file join [file dirname [info script]] timing_report.tcl]
