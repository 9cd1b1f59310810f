# ----------------------------------------------------------------------
# hold_estimates.tcl : hold on estimates against the routes
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)
set out $::env(ESTIMATES)

foreach file [list $build/eco.odb $build/eco.spef] {
  if {![file exists $file]} {
    puts "FAIL $file does not exist"
    exit 1
  }
}

read_db $build/eco.odb
set both_corners 1
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Register data pins and SRAM inputs
set pins [all_registers -data_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name [string map {[ \\[ ] \\]} [$inst getName]]
    lappend pins {*}[get_pins -of_objects [get_cells $name] -filter "direction==input"]
  }
}

proc write_slacks {file} {
  global pins
  set handle [open $file w]
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < 1e5} {
      puts $handle "[get_full_name $pin] $slack"
    }
  }
  close $handle
}

# ----------------------------------------------------------------------
# Estimates and routes
# ----------------------------------------------------------------------

file mkdir $out
estimate_parasitics -placement
write_slacks $out/placement.txt

foreach {layer adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing
write_slacks $out/groute.txt

foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $build/eco.spef
}
write_slacks $out/routed.txt
