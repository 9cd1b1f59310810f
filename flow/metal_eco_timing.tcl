# ----------------------------------------------------------------------
# metal_eco_timing.tcl : one mode at one corner, before or after
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] port_slacks.tcl]
set corner $::env(CORNER)
set mode   $::env(MODE)
set table  $::env(ECO_TIMING)

# Timing as sign-off takes it: one corner's libraries in the session, the
# parasitics ahead of the mode constraints, whose port budgets count from
# the clock arrivals.
read_db $::env(ECO_DB)
foreach liberty [corner_liberty_files $corner] {
  read_liberty $liberty
}
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc constraints/seim_asr_$mode.sdc
set_propagated_clock [all_clocks]

set handle [open $table w]
puts $handle "# $mode $corner [file tail $::env(ECO_DB)]"
puts $handle [format "setup %.2f" [sta::worst_slack -max]]
puts $handle [format "hold %.2f" [sta::worst_slack -min]]
foreach clock [all_clocks] {
  puts $handle [format "clock %s %.1f" [get_name $clock] [get_property $clock period]]
}

# ----------------------------------------------------------------------
# Ends of the touched nets
# ----------------------------------------------------------------------

set touched_file [open $::env(ECO_TOUCHED)]
set touched [split [read -nonewline $touched_file] \n]
close $touched_file

set nets {}
foreach name $touched {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
  if {$net ne ""} {
    lappend nets $net
  }
}

set ends {}
if {[llength $nets]} {
  set pins [get_pins -quiet -of_objects $nets]
  if {[llength $pins]} {
    foreach pin [get_fanout -from $pins -endpoints_only] {
      dict set ends [get_full_name $pin] $pin
    }
  }
}

# A register on a touched clock net takes the clock's new arrival, so its
# data pins count as touched ends as well.
set block [ord::get_db_block]
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getSigType] ne "CLOCK" && [$input getNet] ne "NULL"} {
        set pin [sta::db_to_sta_pin $input]
        dict set ends [get_full_name $pin] $pin
      }
    }
  }
}

set units [$block getDefUnits]
foreach name [lsort [dict keys $ends]] {
  set pin [dict get $ends $name]
  set slack [get_property $pin slack_min]
  set iterm [sta::sta_to_db_pin $pin]
  if {![string is double -strict $slack] || abs($slack) > 1e6 || $iterm eq "NULL"
      || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
    continue
  }
  set setup [get_property $pin slack_max]
  set setup [expr {[string is double -strict $setup] && abs($setup) < 1e6 ? [format %.2f $setup] : "-"}]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  puts $handle [format "end %s %s %s %.2f %.3f %.3f %s" [$inst getName] [[$iterm getMTerm] getName] \
    [[$iterm getNet] getName] $slack [expr {double($x) / $units}] [expr {double($y) / $units}] $setup]
}
close $handle
puts "touched ends: [dict size $ends] in $mode at $corner"
