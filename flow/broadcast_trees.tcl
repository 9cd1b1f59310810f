# ----------------------------------------------------------------------
# broadcast_trees.tcl : buffer trees of the tracker broadcast nets
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] database.tcl]
set build $::env(BUILD)
set stage $::env(STAGE)
set table_file $::env(TABLE)

read_db $build/$stage.odb
source [file join [file dirname [info script]] libraries.tcl]
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Key net groups
# ----------------------------------------------------------------------

# A sink counts as a target when another input of its cell comes from one
# of the target flops, which marks the compare gates of the entries. The
# invalidation key reaches the entries only through m1, so its targets are
# the m1 load mux and the fill-buffer compares. The CAM key is the low 56
# bits of the merge record m1.
#            group      source flops                                   target flops
set groups {
            {inv_key   {^u_cmd_unit\.(pasid|granule)\[}               {^u_tracker\.g_queue\[|^u_fill_link\.g_buffer\[}}
            {cam_key   {^u_tracker\.m1\[([0-9]|[1-4][0-9]|5[0-5])\]}  {^u_tracker\.g_entry\[[0-9]+\]\.entry_key_q\[}}
            {inv_act   {^u_cmd_unit\.inv_valid\$}                     {^u_tracker\.cam_vector\[}}
            {fill_wake {^u_fill_link\.fill_wake_(id\[|valid\$)}       {^u_tracker\.(wait_id|parked|ready)\[}}
}

# The database keeps the escapes of the netlist's names (m1\[0\]), and the
# timer takes them without.
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# The flop or port behind a net, looking through repeaters
proc flop_behind {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [plain_name $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    dict set unannotated $name 1
  }
}

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set instances {}
foreach inst [$block getInsts] {
  dict set instances [plain_name $inst] $inst
}
set names [lsort [dict keys $instances]]
set failures {}
set rows {}
set notes {}

foreach group $groups {
  lassign $group name source_pattern target_pattern
  set sources [lsearch -all -inline -regexp $names $source_pattern]
  if {![llength $sources]} {
    lappend failures "$name has no source flop matching $source_pattern"
    continue
  }

  set nets 0
  set buffers {}
  set depth 0
  set sinks 0
  set worst_slew {0.0 ""}
  set arrivals {}
  set net_spread 0.0
  set slacks {}
  set reach 0.0
  set latest {}
  set missing 0

  foreach source_name $sources {
    set source [dict get $instances $source_name]
    set pending [lmap net [output_nets $source] {list $net 0}]
    incr nets [llength $pending]
    set own {}
    while {[llength $pending]} {
      set pending [lassign $pending item]
      lassign $item net level
      set driver [driver_of $net]
      if {$driver ne "" && [dict exists $unannotated "[plain_name [$driver getInst]]/[[$driver getMTerm] getName]"]} {
        incr missing
      }
      foreach iterm [$net getITerms] {
        set pin [get_pins -quiet "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
          continue
        }
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > [lindex $worst_slew 0]} {
          set worst_slew [list $slew [get_full_name $pin]]
        }
        if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
          dict set buffers [plain_name $inst] 1
          set depth [expr {max($depth, $level + 1)}]
          foreach next [output_nets $inst] {
            lappend pending [list $next [expr {$level + 1}]]
          }
          continue
        }
        incr sinks
        set target 0
        foreach other [$inst getITerms] {
          if {$other ne $iterm && [$other isInputSignal] && [$other getNet] ne "NULL"
              && [regexp $target_pattern [flop_behind [$other getNet]]]} {
            set target 1
            break
          }
        }
        if {!$target} {
          continue
        }
        # An unclocked pin reads back an arrival of about 1e30.
        set arrival ""
        foreach edge {arrival_max_rise arrival_max_fall} {
          set value [get_property $pin $edge]
          if {[string is double -strict $value] && abs($value) < 1e6 && ($arrival eq "" || $value > $arrival)} {
            set arrival $value
          }
        }
        if {$arrival eq ""} {
          lappend failures "$name target [get_full_name $pin] has no arrival"
          continue
        }
        lappend arrivals $arrival
        lappend own $arrival
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
          lappend slacks $slack
        }
        lassign [$source getLocation] source_x source_y
        lassign [$inst getLocation] sink_x sink_y
        set reach [expr {max($reach, double(abs($source_x - $sink_x) + abs($source_y - $sink_y)) / $dbu)}]
        if {![llength $latest] || $arrival > [lindex $latest 0]} {
          set latest [list $arrival $source_name [get_full_name $pin]]
        }
      }
    }
    if {[llength $own]} {
      set net_spread [expr {max($net_spread, [tcl::mathfunc::max {*}$own] - [tcl::mathfunc::min {*}$own])}]
    }
  }

  if {$missing} {
    lappend failures "$name has $missing tree nets without parasitics"
  }
  if {![llength $arrivals]} {
    lappend failures "$name reaches no target flop matching $target_pattern"
    continue
  }
  set early [tcl::mathfunc::min {*}$arrivals]
  set late [tcl::mathfunc::max {*}$arrivals]
  set slack [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "n/a"}]
  lappend rows [format "%-10s %5d %5d %5d %6d %7d %7.1f %7.1f %7.1f %7.1f %7.1f %7s %7.1f" \
    $name $nets [dict size $buffers] $depth $sinks [llength $arrivals] [lindex $worst_slew 0] \
    $early $late [expr {$late - $early}] $net_spread $slack $reach]
  lappend notes [format "%-10s latest %s -> %s" $name [lindex $latest 1] [lindex $latest 2]]
  lappend notes [format "%-10s slew   %s" $name [lindex $worst_slew 1]]
}

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

set out [open $table_file w]
puts $out "Times in ps at the slow corner, arrivals from the clock edge at its port, reach in um."
puts $out "Slack is the worst setup slack through a target, reach the farthest target from its source."
puts $out ""
puts $out [format "%-10s %5s %5s %5s %6s %7s %7s %7s %7s %7s %7s %7s %7s" \
  Group Nets Bufs Depth Sinks Targets Slew "Arr min" "Arr max" Spread "Per net" Slack Reach]
foreach row $rows {
  puts $out $row
}
puts $out ""
foreach note $notes {
  puts $out $note
}
foreach failure $failures {
  puts $out "FAIL $failure"
}
puts $out [expr {[llength $failures] ? "result FAIL" : "result PASS"}]
close $out

set handle [open $table_file]
puts [read $handle]
close $handle
if {[llength $failures]} {
  exit 1
}
