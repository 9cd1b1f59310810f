# ----------------------------------------------------------------------
# pdn.tcl : power grid from the rails to the M9 mesh
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)

read_db $build/floorplan.odb

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach strap $grid_straps {
  lassign $strap layer width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_M6_M7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_M8_M9

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

# The SRAMs' supply pins are M4 bars across the whole macro, which the
# core's M5 straps cross.
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -feed_rail_ends

write_db $build/pdn.odb
write_def $build/pdn.def
