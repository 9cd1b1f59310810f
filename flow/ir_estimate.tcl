# ----------------------------------------------------------------------
# ir_estimate.tcl : static drop of both rails from the bumps
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)

read_db $build/place.odb
source [file join [file dirname [info script]] libraries.tcl]
read_sdc $::env(SDC)
estimate_parasitics -placement

foreach {layer resistance} $top_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Until the workload gives the activity, every input toggles at one rate
# and the rate is carried through the logic, which keeps tie nets quiet.
# The SRAMs get the figures for their kind in place of their views' power.
set_power_activity -input -activity $cell_activity
array set macro_power $macro_power_mw
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists macro_power($master)]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_power($master) / 1000.0}]
  }
}
report_power

# ----------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------

foreach net [list $power_net $ground_net] {
  analyze_power_grid -net $net -vsrc $build/bumps/$net.vsrc \
    -voltage_file $build/ir_$net.csv
}
