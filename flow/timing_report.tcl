# ----------------------------------------------------------------------
# timing_report.tcl : setup and hold report of a routed stage
# ----------------------------------------------------------------------

foreach corner [list $slow_corner $fast_corner] {
  puts "== corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_tns
report_wns
report_tns -min
report_worst_slack -min
report_design_area
