# ----------------------------------------------------------------------
# floorplan.tcl : L outline, macros, rows, taps and pins
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
source [file join [file dirname [info script]] libraries.tcl]
read_verilog $::env(NETLIST)
link_design $design

# ----------------------------------------------------------------------
# Outline and tracks
# ----------------------------------------------------------------------

source $build/outline.tcl
source $tracks_script
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

source $build/macros.tcl

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------

# Row pieces shorter than the strip would get no tap, so they are dropped.
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $min_row_strip

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

source $build/pins.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
