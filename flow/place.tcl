# ----------------------------------------------------------------------
# place.tcl : design repair and detailed placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] database.tcl]
set build $::env(BUILD)

read_db $build/spares.odb
source [file join [file dirname [info script]] libraries.tcl]
apply_repair_settings
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Each port meets a buffer of its own, so that the driver and load of the
# specification see one small pin and the logic behind it can be sized.
# Clock ports are left to the tree.
buffer_ports

if {[llength $port_trees]} {
  source [file join [file dirname [info script]] port_trees.tcl]
  foreach port $port_trees {
    build_port_tree $port $port_tree_buffer $port_tree_spacing $port_tree_reach
  }
  detailed_placement
}

estimate_parasitics -placement
repair_design

detailed_placement

# Setup repair at placement, so the placed slack is what the RTL can reach
estimate_parasitics -placement
repair_timing -setup {*}$setup_repair_options
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format end
report_tns
report_wns
report_design_area

write_db $build/place.odb
write_def $build/place.def

set summary_file $build/place.json
source [file join [file dirname [info script]] layout_summary.tcl]
