# ----------------------------------------------------------------------
# metal_eco_route.tcl : detailed route of the touched nets
# ----------------------------------------------------------------------

set drc_report $out/eco_drc_$route_name.rpt
detailed_route \
  -output_drc $drc_report \
  -droute_end_iter $route_iterations \
  -droute_time_limit $route_time_limit \
  -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "router violations left: $violations"
