# ----------------------------------------------------------------------
# finish.tcl : row fill and the final database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)

# The grade's leakage stage, where it runs, stands between the ECO and fill.
set start eco
if {[info exists ::env(FINISH_START)] && $::env(FINISH_START) ne ""} {
  set start $::env(FINISH_START)
}
read_db $build/$start.odb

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
