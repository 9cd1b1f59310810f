# ----------------------------------------------------------------------
# clock_table.tcl : insertion delay and skew by clock and corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)
set stage $::env(STAGE)
set table_file $::env(TABLE)

read_db $build/$stage.odb
set both_corners 1
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

# A routed stage is timed on its extraction, an earlier one on estimates.
set routed [file exists $build/$stage.spef]
if {$routed} {
  foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build/$stage.spef
  }
} else {
  estimate_parasitics -placement
}

# Late arrival of the rising clock edge at a pin, at one corner
proc rise_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  return $late
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]
}

# ----------------------------------------------------------------------
# Sinks by clock
# ----------------------------------------------------------------------

set sinks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set direct 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_full_name [get_nets -of_objects $pin]] eq $port} {
      incr direct
    }
    set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters ? "sram" : "register"}]
    dict lappend sinks $name,$kind $pin
  }
  dict set direct_sinks $name $direct
}

# ----------------------------------------------------------------------
# Table and limits
# ----------------------------------------------------------------------

set failures {}
set out [open $table_file w]
puts $out [format "%-10s %-6s %-9s %6s %8s %8s %8s %8s %9s" \
  Clock Corner Sinks Count "Min ps" "Mean ps" "Max ps" "Skew ps" "Offset ps"]
foreach name [dict keys $direct_sinks] {
  if {[dict get $direct_sinks $name] > 0} {
    lappend failures "$name drives [dict get $direct_sinks $name] sinks from its port, with no tree"
  }
  foreach corner [list $slow_corner $fast_corner] {
    set register_mean ""
    foreach kind {register sram} {
      if {![dict exists $sinks $name,$kind]} {
        continue
      }
      set times {}
      set pins {}
      foreach pin [dict get $sinks $name,$kind] {
        set time [rise_arrival $pin $name $corner]
        if {$time ne ""} {
          lappend times $time
          lappend pins [get_full_name $pin]
        }
      }
      if {![llength $times]} {
        lappend failures "$name reaches no $kind at $corner"
        continue
      }
      lassign [spread $times] low mean high skew
      if {$kind eq "register"} {
        set register_mean $mean
        set offset 0.0
        if {$skew > $clock_skew_limit} {
          lappend failures [format "%s register skew at %s is %.1f ps, over %.1f" $name $corner $skew $clock_skew_limit]
        }
      } else {
        set offset [expr {$mean - $register_mean}]
        foreach time $times pin $pins {
          if {abs($time - $register_mean) > $sram_offset_limit} {
            lappend failures [format "%s SRAM clock %s at %s is %.1f ps from the register mean, over %.1f" \
              $name $pin $corner [expr {$time - $register_mean}] $sram_offset_limit]
          }
        }

        # On the routes, each SRAM clock must meet its target at SS.
        if {$routed && $corner eq $slow_corner} {
          set goal [expr {$register_mean - $sram_clock_lead}]
          foreach time $times pin $pins {
            if {abs($time - $goal) > $sram_clock_tolerance} {
              lappend failures [format "%s SRAM clock %s at %s is %.1f ps from its target, over %.1f" \
                $name $pin $corner [expr {$time - $goal}] $sram_clock_tolerance]
            }
          }
        }
      }
      puts $out [format "%-10s %-6s %-9s %6d %8.1f %8.1f %8.1f %8.1f %9.1f" \
        $name $corner $kind [llength $times] $low $mean $high $skew $offset]
    }
  }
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
