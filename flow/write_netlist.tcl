# ----------------------------------------------------------------------
# write_netlist.tcl : Verilog netlist of the placed design
# ----------------------------------------------------------------------

set build $::env(BUILD)

# The stage whose database is written, placement unless named
set stage place
if {[info exists ::env(NETLIST_STAGE)]} {
  set stage $::env(NETLIST_STAGE)
}
read_db $build/$stage.odb

# Taps, endcaps and fillers carry no logic and have no timing view, so
# they are left out. Every other cell stays, even one without a view.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
    dict set physical [$master getName] 1
  }
}

write_verilog -remove_cells [dict keys $physical] $build/$stage.v
