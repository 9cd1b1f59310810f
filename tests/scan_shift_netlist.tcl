# ----------------------------------------------------------------------
# scan_shift_netlist.tcl : placed netlist for the shift simulation
# ----------------------------------------------------------------------

read_db $::env(BUILD)/place.odb
write_verilog $::env(SCAN_NETLIST)
