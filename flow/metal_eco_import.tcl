# ----------------------------------------------------------------------
# metal_eco_import.tcl : database, parasitics and netlist from DEF
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set out  $::env(ECO_LAYOUT)
set name $::env(ECO_NAME)

# Sign-off reads the layout from DEF, and the router's own wire records
# extract to other RC networks of equal total capacitance (3 ps of hold
# at FF on one release). The start and the result are therefore both
# timed on databases read from their DEF.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# DEF carries no dont_touch.
if {$name eq "final"} {
  set handle [open $out/dont_touch.txt]
  foreach line [split [read -nonewline $handle] \n] {
    lassign $line kind object
    if {$kind eq "instance"} {
      [$block findInst $object] setDoNotTouch 1
    } elseif {$kind eq "net"} {
      [$block findNet $object] setDoNotTouch 1
    }
  }
  close $handle
}
write_db $out/$name.odb

extract_parasitics -ext_model_file $rcx_rules -context_depth $rcx_context_depth
write_spef $out/$name.spef

# Taps, endcaps and fill carry no logic and have no timing view.
if {$name eq "final"} {
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
      dict set physical [$master getName] 1
    }
  }
  write_verilog -remove_cells [dict keys $physical] $out/seim_asr.v
}
