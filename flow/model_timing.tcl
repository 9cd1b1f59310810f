# ----------------------------------------------------------------------
# model_timing.tcl : port slacks of the flat block or of its model
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] port_slacks.tcl]
set corner  $::env(CORNER)
set sdc     $::env(TIMING_SDC)
set netlist $::env(NETLIST)
set table   $::env(TABLE)
file mkdir [file dirname $table]

if {[info exists ::env(MODEL)] && $::env(MODEL) ne ""} {

  # ----------------------------------------------------------------------
  # A top over the model
  # ----------------------------------------------------------------------

  # The top repeats the block's port declarations and hands every port
  # to one instance of the model's cell.
  set handle [open $netlist]
  set declarations {}
  set names {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> kind range name]} {
      lappend declarations "  $kind $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|[A-Za-z_][A-Za-z0-9_]*\s+[\\A-Za-z_])} $line] && [llength $names]} {
      break
    }
  }
  close $handle
  if {![llength $names]} {
    error "$netlist declares no ports"
  }
  set top_file [file rootname $table]_top.v
  set handle [open $top_file w]
  puts $handle "module seim_asr_top ([join $names {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  seim_asr u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $handle "endmodule"
  close $handle

  read_liberty $::env(MODEL)
  read_verilog $top_file
  link_design seim_asr_top
  read_sdc $sdc
  set_propagated_clock [all_clocks]

} else {

  # ----------------------------------------------------------------------
  # The flat block on its extracted wires
  # ----------------------------------------------------------------------

  foreach liberty [corner_liberty_files $corner] {
    read_liberty $liberty
  }
  read_verilog $netlist
  link_design seim_asr

  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # The model writer's settings, so that both sides are timed alike
  if {[info exists ::env(MODEL_TIMER_SETTINGS)] && $::env(MODEL_TIMER_SETTINGS) ne ""} {
    uplevel #0 $::env(MODEL_TIMER_SETTINGS)
    puts "timer settings: $::env(MODEL_TIMER_SETTINGS)"
  }
}

report_worst_slack -max
report_worst_slack -min
write_port_slacks $table
