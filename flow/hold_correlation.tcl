# ----------------------------------------------------------------------
# hold_correlation.tcl : hold at FF of every endpoint on one SPEF
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set spef  $::env(SPEF)
set table $::env(TABLE)
file mkdir [file dirname $table]

# ----------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------

# The session is set up as the ECO's, with both corners, the SDC read
# before the parasitics and one SPEF for both corners.
read_db $build/$stage.odb
set both_corners 1
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The SPEF's design and net count are held to the database, so that a
# SPEF of another layout is refused before it is read.
if {![file isfile $spef]} {
  error "no SPEF $spef"
}
set block [ord::get_db_block]
set handle [open $spef]
set header [read $handle 4096]
close $handle
if {![regexp {\*DESIGN\s+"([^"]*)"} $header -> spef_design] || $spef_design ne [$block getName]} {
  error "$spef is not a SPEF of [$block getName]"
}
set spef_nets [exec grep -c {^\*D_NET} $spef]
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {abs($spef_nets - $routed_nets) > 0.001 * $routed_nets} {
  error "$spef holds $spef_nets nets and $stage.odb routes $routed_nets, so it is of another layout"
}
puts "SPEF $spef: $spef_nets nets, $routed_nets routed in $stage.odb"
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $spef
}

# ----------------------------------------------------------------------
# Arrivals on clock paths
# ----------------------------------------------------------------------

# Early and late arrival (ps) at a pin of the rising edge of a clock, at
# the fast corner, kept once read.
proc fast_arrival {pin clock} {
  global arrivals fast_corner
  set key [get_full_name $pin],$clock
  if {[dict exists $arrivals $key]} {
    return [dict get $arrivals $key]
  }
  with_output_to_variable text [list report_arrival -scene $fast_corner -digits 4 $pin]
  set found {"" ""}
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    set found [list $early $late]
  }
  dict set arrivals $key $found
  return $found
}

# Wire delay of a clock path (ps), summed from each driver to the load
# that follows it. Pins come from the end of the path back.
proc clock_wire_delay {pins clock side} {
  set index [expr {$side eq "early" ? 0 : 1}]
  set total 0.0
  for {set at 0} {$at + 1 < [llength $pins]} {incr at} {
    set load [lindex $pins $at]
    set driver [lindex $pins $at+1]
    if {![$load is_load] || ![$driver is_driver]} {
      continue
    }
    set load_arrival [lindex [fast_arrival $load $clock] $index]
    set driver_arrival [lindex [fast_arrival $driver $clock] $index]
    if {$load_arrival ne "" && $driver_arrival ne ""} {
      set total [expr {$total + $load_arrival - $driver_arrival}]
    }
  }
  return $total
}

# ----------------------------------------------------------------------
# Endpoint classes
# ----------------------------------------------------------------------

set register_cells {}
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}

proc endpoint_class {pin} {
  global register_cells
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[$master isBlock]} {
    return sram
  }
  if {[string match ICG* [$master getName]]} {
    return clock_gate
  }
  if {![dict exists $register_cells [get_full_name $cell]]} {
    return other
  }
  switch -- [get_property $pin lib_pin_name] {
    SI      { return scan_si }
    D       { return register_d }
    default { return register_other }
  }
}

# ----------------------------------------------------------------------
# Worst hold path of every endpoint
# ----------------------------------------------------------------------

set arrivals {}
set ends [sta::find_timing_paths -path_delay min -scenes $fast_corner \
            -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set scale 1e12

set out [open $table w]
puts $out [join {endpoint class group check startpoint slack arrival required launch launch_wire
                 data_cell data_wire capture capture_wire margin crpr} \t]
set worst ""
foreach end $ends {
  set pin [$end pin]
  set path [$end path]
  set points [$end points]
  set start_pin [[lindex $points 0] pin]
  set start_arrival [expr {[[lindex $points 0] arrival] * $scale}]

  # Data path, with each step from a driver to its load counted as wire
  # and every other step as cell
  set data_wire 0.0
  set data_cell 0.0
  for {set at 1} {$at < [llength $points]} {incr at} {
    set here [lindex $points $at]
    set before [lindex $points $at-1]
    set step [expr {([$here arrival] - [$before arrival]) * $scale}]
    if {[[$here pin] is_load] && [[$before pin] is_driver]} {
      set data_wire [expr {$data_wire + $step}]
    } else {
      set data_cell [expr {$data_cell + $step}]
    }
  }

  # The launch is the early clock arrival at the launching register, whose
  # clock-to-output delay joins the data cells. A path from a port
  # launches at the port's own arrival.
  set launch $start_arrival
  set launch_wire 0.0
  set all_pins [$path pins]
  set clock_pins [lrange $all_pins [expr {[lsearch -exact $all_pins $start_pin] + 1}] end]
  set launch_clock [$end startpoint_clock]
  if {[llength $clock_pins] && $launch_clock ne "NULL" && $launch_clock ne ""} {
    set clock_name [get_name $launch_clock]
    set launch [lindex [fast_arrival [lindex $clock_pins 0] $clock_name] 0]
    if {$launch eq ""} {
      set launch $start_arrival
    } else {
      set data_cell [expr {$data_cell + $start_arrival - $launch}]
      set launch_wire [clock_wire_delay $clock_pins $clock_name early]
    }
  }

  set capture [expr {[$end target_clk_arrival] * $scale}]
  set capture_wire 0.0
  set target_path [$end target_clk_path]
  if {$target_path ne "NULL" && $target_path ne ""} {
    set capture_wire [clock_wire_delay [$target_path pins] [get_name [$end target_clk]] late]
  }

  set slack [expr {[$end slack] * $scale}]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  set line [list [get_full_name $pin] [endpoint_class $pin] [$end path_group_name] [$end check_role] \
              [get_full_name $start_pin]]
  foreach value [list $slack [expr {[$end data_arrival_time] * $scale}] [expr {[$end data_required_time] * $scale}] \
                   $launch $launch_wire $data_cell $data_wire $capture $capture_wire \
                   [expr {[$end margin] * $scale}] [expr {[$end check_crpr] * $scale}]] {
    lappend line [format %.4f $value]
  }
  puts $out [join $line \t]
}
close $out
puts [format "hold endpoints: %d, worst hold at %s %.2f ps, in %s" [llength $ends] $fast_corner $worst $table]

# ----------------------------------------------------------------------
# Wire delay of named nets
# ----------------------------------------------------------------------

# Each load of the nets that NETS matches, early and late at FF (ps).
if {[info exists ::env(NETS)] && $::env(NETS) ne ""} {
  set out [open [file rootname $table]_nets.tsv w]
  puts $out [join {net load early late} \t]
  set clock [expr {[info exists ::env(NETS_CLOCK)] ? $::env(NETS_CLOCK) : "core_clk"}]
  foreach found [get_nets $::env(NETS)] {
    set net [get_full_name $found]
    set driver ""
    set loads {}
    foreach net_pin [get_pins -of_objects $found] {
      if {[$net_pin is_driver]} {
        set driver $net_pin
      } else {
        lappend loads $net_pin
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [fast_arrival $driver $clock] driver_early driver_late
    foreach load $loads {
      lassign [fast_arrival $load $clock] load_early load_late
      if {$driver_early eq "" || $load_early eq ""} {
        continue
      }
      puts $out [format "%s\t%s\t%.4f\t%.4f" $net [get_full_name $load] [expr {$load_early - $driver_early}] \
                   [expr {$load_late - $driver_late}]]
    }
  }
  close $out
}
