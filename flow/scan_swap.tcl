# ----------------------------------------------------------------------
# scan_swap.tcl : plain flops to scan flops of the same drive
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)

read_db $build/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------
# Tie net
# ----------------------------------------------------------------------

# SE and SI are held low until the chains are stitched by location.
set tie_master [$db findMaster $scan_tie_cell]
set tie [odb::dbInst_create $block $tie_master scan_tie_lo]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm L] connect $tie_net

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# The scan flops carry SE and SI beside the plain flop's pins, which a
# master swap refuses, so each flop is made anew under its own name.
array set scan_of $scan_swap
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFFHQNx\d+)(_ASAP7_75t_\w+)$} [$master getName] -> drive flavor]} {
    continue
  }
  if {![info exists scan_of($drive)]} {
    error "no scan flop for [$master getName]"
  }
  set scan_master [$db findMaster $scan_of($drive)$flavor]
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    [$scan findITerm $term] connect $net
  }
  [$scan findITerm SE] connect $tie_net
  [$scan findITerm SI] connect $tie_net
  incr swapped
}
puts "scan swap: $swapped flops"

# The cell area after the swap is what the outline was sized for. It is
# kept with the design, so that later checks can tell layout growth from
# the netlist.
set cell_area 0.0
set plain 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFFHQN* [$master getName]]} {
    incr plain
  }
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$plain > 0} {
  error "scan swap left $plain plain flops"
}
odb::dbDoubleProperty_create $block netlist_cell_area $cell_area
puts [format "cell area after the swap: %.1f um2" $cell_area]

global_connect
source [file join [file dirname [info script]] libraries.tcl]
set_dont_touch [get_nets scan_tie_lo]

write_db $build/scan.odb
write_def $build/scan.def
