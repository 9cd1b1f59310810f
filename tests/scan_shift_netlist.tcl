# ----------------------------------------------------------------------
# scan_shift_netlist.tcl : netlist for the shift simulation
# ----------------------------------------------------------------------

set stage place
if {[info exists ::env(SCAN_STAGE)]} {
  set stage $::env(SCAN_STAGE)
}
read_db $::env(BUILD)/$stage.odb
write_verilog $::env(SCAN_NETLIST)
