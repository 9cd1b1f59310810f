# ----------------------------------------------------------------------
# detail_route.tcl : detailed route, extraction and timing of a stage
# ----------------------------------------------------------------------

# The stage that sources this names its outputs in stage.

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

detailed_route \
  -output_drc $build/${stage}_drc.rpt \
  -droute_end_iter $route_iterations \
  -droute_time_limit $route_time_limit \
  -verbose 1

write_db $build/$stage.odb
write_def $build/$stage.def

set violations 0
if {[file exists $build/${stage}_drc.rpt]} {
  set handle [open $build/${stage}_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "router violations left: $violations"

# ----------------------------------------------------------------------
# Timing on the wires
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules -context_depth $rcx_context_depth
write_spef $build/$stage.spef
if {[info exists constraints_read]} {
  read_corner_spef $build/$stage.spef
} else {
  read_constraints [list read_corner_spef $build/$stage.spef]
}
source [file join [file dirname [info script]] timing_report.tcl]
