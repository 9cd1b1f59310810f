# ----------------------------------------------------------------------
# global.tcl : first global placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)

read_db $build/scan.odb
source [file join [file dirname [info script]] libraries.tcl]
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -virtual_cts \
  -density $place_density \
  -random_seed $place_seed

write_db $build/global.odb
write_def $build/global.def
