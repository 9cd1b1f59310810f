# ----------------------------------------------------------------------
# hold_census.tcl : cells, connections and hold slack of a stage
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] database.tcl]
set build $::env(BUILD)
set stage $::env(STAGE)
set census $::env(CENSUS)

# A stage timed on other parasitics writes under a label of its own.
set label $stage
if {[info exists ::env(LABEL)] && $::env(LABEL) ne ""} {
  set label $::env(LABEL)
}

set database $build/$stage.odb
if {![file exists $database]} {
  puts "FAIL $database does not exist"
  exit 1
}
file mkdir $census
read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Cells and connections
# ----------------------------------------------------------------------

# Ports are written with an empty instance name.
set cells [open $census/$label.cells w]
set pins [open $census/$label.pins w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  puts $cells "$name\t[[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $pins "$name\t[[$iterm getMTerm] getName]\t[$net getName]\t[$iterm getIoType]"
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    puts $pins "\t[$bterm getName]\t[$net getName]\t[$bterm getIoType]"
  }
}
close $cells
close $pins
puts "[llength [$block getInsts]] cells of $label written"

if {![info exists ::env(PARASITICS)] || $::env(PARASITICS) eq ""} {
  exit 0
}

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

# Both corners are loaded, as every stage after the tree does, and hold is
# read at the fast corner.
set both_corners 1
source [file join [file dirname [info script]] libraries.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# The constraints are read on the stage's own parasitics, as the stages
# read them, so that the port budgets take the same reference registers.
if {$::env(PARASITICS) eq "placement"} {
  read_constraints {estimate_parasitics -placement}
} else {
  if {![file exists $::env(PARASITICS)]} {
    puts "FAIL $::env(PARASITICS) does not exist"
    exit 1
  }
  read_constraints [list read_corner_spef $::env(PARASITICS)]
}
report_worst_slack -min
report_worst_slack -max

# ----------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------

# The early arrival over both corners is that of the fast corner.
set clocks [open $census/$label.clocks w]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    puts $clocks [format "%s\t%s\t%.3f" [get_full_name $pin] [get_name $clock] \
      [get_property $pin arrival_min_rise]]
  }
}
close $clocks

# ----------------------------------------------------------------------
# Hold at every endpoint
# ----------------------------------------------------------------------

# One worst path per endpoint at the fast corner. The path methods give
# seconds, the properties time units (ps).
set ends [find_timing_paths -path_delay min -scenes $fast_corner \
  -group_path_count 1000000 -endpoint_path_count 1]
set hold [open $census/$label.hold w]
puts $hold "endpoint\tstartpoint\tslack\tcapture_clock\tcrpr"
foreach end $ends {
  puts $hold [format "%s\t%s\t%.3f\t%.3f\t%.3f" \
    [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
    [get_property $end slack] [expr {[$end target_clk_arrival] * 1e12}] \
    [expr {[$end check_crpr] * 1e12}]]
}
close $hold
puts "[llength $ends] hold endpoints of $label written"
