# ----------------------------------------------------------------------
# leakage_timing.tcl : one mode at one corner, with leakage at TT
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] port_slacks.tcl]
set corner $::env(CORNER)
set mode   $::env(MODE)
set table  $::env(TABLE)

# One corner's libraries, then the parasitics ahead of the mode
# constraints, as sign-off reads them
read_db $::env(TIMING_DB)
foreach liberty [corner_liberty_files $corner] {
  read_liberty $liberty
}
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc constraints/seim_asr_$mode.sdc
set_propagated_clock [all_clocks]

# The SRAM inputs keep the uncertainty of their class in the ECO, so the
# ECO's hold margin applies to both classes here as well.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_clock_uncertainty -hold $sram_hold_uncertainty \
      [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$sram_clock_pin]
  }
}

set handle [open $table w]
puts $handle "# $mode $corner [file tail $::env(TIMING_DB)]"
puts $handle [format "setup %.2f" [sta::worst_slack -max]]
puts $handle [format "hold %.2f" [sta::worst_slack -min]]

# Leakage of the whole block, SRAMs included
if {$corner eq "tt"} {
  with_output_to_variable power_text {report_power -digits 6}
  foreach line [split $power_text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro)\s+\S+\s+\S+\s+(\S+)} $line -> group leakage]} {
      puts $handle [format "leakage_mw_[string tolower $group] %.4f" [expr {$leakage * 1e3}]]
    }
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
      puts $handle [format "leakage_mw %.4f" [expr {$leakage * 1e3}]]
      puts $handle [format "total_mw %.4f" [expr {$total * 1e3}]]
    }
  }
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor]} {
      dict incr cells $flavor
    }
  }
  foreach flavor {R L SL} {
    puts $handle "cells_$flavor [expr {[dict exists $cells $flavor] ? [dict get $cells $flavor] : 0}]"
  }
}
close $handle
