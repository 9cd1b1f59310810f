# ----------------------------------------------------------------------
# finish.tcl : row fill and the final database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)

read_db $build/eco.odb

# Fill cells carry no signal pin, so no wire moves. Their rails join the
# grid's nets by the global connections of the floorplan.
filler_placement $fill_cells
global_connect
check_placement -verbose

set block [ord::get_db_block]
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    incr fill
  }
}
puts "fill instances: $fill"

write_db $build/final.odb
write_def $build/final.def
