# ----------------------------------------------------------------------
# cts.tcl : clock trees, SRAM clocks and repair after the tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)

read_db $build/place.odb
set both_corners 1
source [file join [file dirname [info script]] libraries.tcl]
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] database.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc manhattan {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc late_arrival {pin} {
  get_property [get_pins [string map {[ \\[ ] \\]} $pin]] arrival_max_rise
}

apply_repair_settings

# ----------------------------------------------------------------------
# Clock gates on port paths
# ----------------------------------------------------------------------

# A gate's clock pin arrives a subtree ahead of its registers, so an input
# port's path into its enable has that much less time than the port budget,
# which counts from the register mean. Where port_gate_master names a
# master, each gate whose enable a port drives is moved that share of the
# way towards the port's pin before the tree is built from it.
set port_gates {}
if {[llength $port_gate_master]} {
  set test_ports {scan_en test_mode core_rst_n cmd_rst_n}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [$inst findITerm ENA] eq "NULL"} {
      continue
    }
    set enable [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/ENA]
    set ports {}
    foreach start [get_fanin -to $enable -startpoints_only -flat] {
      if {[get_property $start is_port] && [get_full_name $start] ni $test_ports} {
        lappend ports [get_full_name $start]
      }
    }
    if {![llength $ports]} {
      continue
    }
    lappend port_gates $inst
    set box [[$block findBTerm [lindex $ports 0]] getBBox]
    lassign [$inst getLocation] x y
    set new_x [expr {int($x + $port_gate_pull * (([$box xMin] + [$box xMax]) / 2 - $x))}]
    set new_y [expr {int($y + $port_gate_pull * (([$box yMin] + [$box yMax]) / 2 - $y))}]
    $inst setLocation $new_x $new_y
    puts [format "port gate %s (%s): moved %.1f um towards %s" [$inst getName] [join $ports] \
      [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}] [lindex $ports 0]]
  }
  detailed_placement
}

# ----------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------

# The tree builder puts the SRAMs on a macro tree of their own, balanced
# apart from the registers that feed them, so their pins are disconnected
# here and hung on the register tree below.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm $sram_clock_pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend sram_clocks [list $inst [$net getName]]
  $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

# The bound on skew is an option of the tree builder that not every tool
# has. The make rule names it, and without it the tree is built unbounded.
set tree_options {}
if {[info exists ::env(CTS_SKEW_OPTION)] && $::env(CTS_SKEW_OPTION) ne ""} {
  lappend tree_options $::env(CTS_SKEW_OPTION) $clock_max_skew
}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size \
  {*}$tree_options

# A clock with few registers may be left without a buffer, which sign-off
# takes for a missing tree.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers [llength [all_registers -clock $clock -clock_pins]]
  set port_net [$block findNet [get_name [lindex [get_property $clock sources] 0]]]
  set driven_by_buffer 0
  foreach iterm [$port_net getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set driven_by_buffer 1
    }
  }
  if {!$driven_by_buffer && $registers <= $clock_min_registers} {
    insert_buffer -buffer_cell $clock_root_buffer -net [$port_net getName] \
      -buffer_name ${name}_root -net_name ${name}_root
    puts "$name: root buffer added to a tree of $registers registers"
  }
}

# ----------------------------------------------------------------------
# Spacing of long tree nets
# ----------------------------------------------------------------------

# The tree builder gives its rule of double spacing to the nets of its
# upper levels alone. Below a clock gate, the net from the subtree's root
# buffer to its next buffers can span most of a band of registers, and at
# minimum spacing half its capacitance on the routes was coupling, which
# the estimate that the tree is balanced on leaves out. Below the lanes'
# slot gates that stage read 10 to 16 ps slower on the routes than built,
# and those registers set the register skew. Each tree net that drives no register and spans more than
# clock_spacing_span (um) takes the tree's own rule, which the router
# keeps. A rule of twice the width and spacing made here was written as
# taper on all its wire.
set tree_rule ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    set tree_rule [$net getNonDefaultRule]
    break
  }
}
if {$tree_rule eq ""} {
  error "the clock tree has no net with a non-default rule"
}
set spaced 0
set spaced_span 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set at_register 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && [$inst findITerm ENA] eq "NULL"} {
      set at_register 1
    }
    lassign [centre [$inst getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  if {$at_register || [llength $xs] < 2} {
    continue
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span > $clock_spacing_span} {
    $net setNonDefaultRule $tree_rule
    incr spaced
    set spaced_span [expr {$spaced_span + $span}]
  }
}
puts [format "clock nets given the rule %s: %d, spanning %.0f um" [$tree_rule getName] $spaced $spaced_span]

# ----------------------------------------------------------------------
# Clock gates on port paths
# ----------------------------------------------------------------------

# The gates found before the tree take a faster master of the same
# footprint once it is built. Swapped before, the tree came out 50 ps
# longer throughout (latency 388 to 422 ps against 338 to 369).
foreach inst $port_gates {
  puts "port gate [$inst getName]: [[$inst getMaster] getName] -> $port_gate_master"
  $inst swapMaster [[ord::get_db] findMaster $port_gate_master]
}

# ----------------------------------------------------------------------
# SRAMs on the register tree
# ----------------------------------------------------------------------

# Taps are the tree's buffers with no clock gate between them and the
# port, so that an SRAM is never clocked through another unit's enable.
proc ungated_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set port [ungated_port [[$inst findITerm A] getNet]]
  if {$port ne ""} {
    dict lappend taps $port $inst
  }
}

# Each SRAM gets a buffer of its own just outside its halo, on the row
# side nearest its clock pin, fed by a second buffer beside a tap of the
# tree. The feed keeps the long wire off the tap, whose registers would
# otherwise come late. It first stands at the nearest tap.
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu) + $dbu / 2}]
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_buffers {}
foreach entry $sram_clocks {
  lassign $entry inst clock
  set macro_box [$inst getBBox]
  lassign [centre [[$inst findITerm $sram_clock_pin] getBBox]] pin_x pin_y
  set below [expr {[$macro_box yMin] - $halo}]
  set above [expr {[$macro_box yMax] + $halo}]
  if {$above < [$core yMax] && abs($above - $pin_y) < abs($pin_y - $below)} {
    set spot [list $pin_x $above]
  } else {
    set spot [list $pin_x $below]
  }

  set nearest ""
  set best 0
  foreach tap [dict get $taps $clock] {
    set distance [manhattan [centre [$tap getBBox]] $spot]
    if {$nearest eq "" || $distance < $best} {
      set nearest $tap
      set best $distance
    }
  }

  # Instances and nets take different names, because the sign-off netlist
  # reader refuses a cell and a wire of one name.
  set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clkbuf_$name]
  set feed [odb::dbInst_create $block $sram_buffer_master sram_clkfeed_$name]
  set sram_net [odb::dbNet_create $block sram_clk_$name]
  set feed_net [odb::dbNet_create $block sram_clkfeed_net_$name]
  $sram_net setSigType CLOCK
  $feed_net setSigType CLOCK
  [$feed findITerm A] connect [[$nearest findITerm Y] getNet]
  [$feed findITerm Y] connect $feed_net
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $sram_net
  [$inst findITerm $sram_clock_pin] connect $sram_net
  $buffer setLocation [expr {[lindex $spot 0] - [$sram_buffer_master getWidth] / 2}] [lindex $spot 1]
  $buffer setPlacementStatus PLACED
  $feed setLocation {*}[centre [$nearest getBBox]]
  $feed setPlacementStatus PLACED
  lappend sram_buffers [list $inst $feed $clock $spot]
}
global_connect
detailed_placement

# The tap is then chosen again by arrival, in passes. The feed stands at
# its tap, so the branch from the feed to the SRAM pin grows with the
# tap's distance from the SRAM buffer: taken from the first tap alone, it
# read 52 ps for a tap 221 um away whose branch was 131 ps, and that SRAM
# came 91 ps after its aim. Each pass therefore measures every branch where it
# stands, and a tap's branch is read off the SRAM's own measurements by
# its distance, between them or along the line through the two nearest.
# The new tap is the one whose arrival plus that branch comes nearest the
# SRAM target less the early margin, so that the branch lands early on the
# routes too. The search starts within the reach of the buffer and widens
# until a tap lies within the tap tolerance or the widest reach is
# searched. An SRAM whose pin arrives within the tolerance keeps its tap.
# The global-route stage pads each branch up to its target.
#
# Each feed on a tap delays that tap's own sinks: six feeds on one BUFx4
# leaf made the 103 registers behind its clock gate the latest of the
# block, 30 ps later than without them. A tap therefore takes at most
# sram_tap_feeds feeds, where the search finds a free one.
proc branch_at {samples distance} {
  set samples [lsort -real -index 0 $samples]
  if {[llength $samples] == 1} {
    return [lindex $samples 0 1]
  }
  set index 1
  while {$index < [llength $samples] - 1 && [lindex $samples $index 0] < $distance} {
    incr index
  }
  lassign [lindex $samples [expr {$index - 1}]] near_distance near_branch
  lassign [lindex $samples $index] far_distance far_branch
  set slope [expr {max(0.0, ($far_branch - $near_branch) / double($far_distance - $near_distance))}]
  expr {max(0.0, $near_branch + $slope * ($distance - $near_distance))}
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
set reach [expr {round($sram_tap_reach * $dbu)}]
set widest [expr {round($sram_tap_reach_max * $dbu)}]
set target {}
foreach clock [all_clocks] {
  dict set target [get_name $clock] \
    [expr {[register_mean_arrival $clock] - $sram_clock_lead - $sram_clock_early}]
}

set samples {}
set feeds_on {}
set settled {}
for {set pass 1} {1} {incr pass} {
  if {$pass > 1} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
  set tap_arrival {}
  foreach clock [dict keys $taps] {
    foreach tap [dict get $taps $clock] {
      dict set tap_arrival [$tap getName] [late_arrival [$tap getName]/Y]
    }
  }

  puts "SRAM taps, pass $pass"
  puts [format "%-42s %-32s %8s %8s %8s %8s %8s" SRAM tap "tap um" branch target arrival miss]
  set open {}
  foreach entry $sram_buffers {
    lassign $entry inst feed clock spot
    set name [$inst getName]
    set tap [[driver_of [[$feed findITerm A] getNet]] getInst]
    set distance [expr {[manhattan [centre [$tap getBBox]] $spot] / double($dbu)}]
    set arrival [late_arrival $name/$sram_clock_pin]
    set branch [expr {$arrival - [late_arrival [$feed getName]/A]}]
    set kept [lmap sample [expr {[dict exists $samples $name] ? [dict get $samples $name] : {}}] {
      expr {abs([lindex $sample 0] - $distance) < 1.0 ? [continue] : $sample}
    }]
    dict set samples $name [linsert $kept end [list $distance $branch]]
    set miss [expr {$arrival - [dict get $target $clock]}]
    puts [format "%-42s %-32s %8.0f %8.1f %8.1f %8.1f %+8.1f" $name [$tap getName] $distance $branch \
      [dict get $target $clock] $arrival $miss]
    if {$pass > 1 && abs($miss) <= $sram_tap_tolerance} {
      dict set settled $name 1
    } else {
      lappend open $entry
    }
  }
  if {![llength $open] || $pass >= $sram_tap_passes} {
    break
  }

  foreach entry $open {
    lassign $entry inst feed clock spot
    set name [$inst getName]
    set current [[[$feed findITerm A] getNet] getName]
    if {[dict exists $feeds_on $current]} {
      dict incr feeds_on $current -1
    }
    set goal [dict get $target $clock]
    set chosen ""
    foreach take_full {0 1} {
      set best 0
      set limit $reach
      while {1} {
        foreach tap [dict get $taps $clock] {
          set distance [manhattan [centre [$tap getBBox]] $spot]
          set net [[[$tap findITerm Y] getNet] getName]
          set full [expr {[dict exists $feeds_on $net] && [dict get $feeds_on $net] >= $sram_tap_feeds}]
          if {$distance > $limit || ($full && !$take_full)} {
            continue
          }
          set expected [expr {[dict get $tap_arrival [$tap getName]] \
            + [branch_at [dict get $samples $name] [expr {$distance / double($dbu)}]]}]
          set miss [expr {abs($expected - $goal)}]
          if {$chosen eq "" || $miss < $best} {
            set chosen $tap
            set best $miss
          }
        }
        if {($chosen ne "" && $best <= $sram_tap_tolerance) || $limit >= $widest} {
          break
        }
        set limit [expr {min(2 * $limit, $widest)}]
      }
      if {$chosen ne ""} {
        break
      }
    }
    set input [$feed findITerm A]
    $input disconnect
    $input connect [[$chosen findITerm Y] getNet]
    dict incr feeds_on [[[$chosen findITerm Y] getNet] getName]
    $feed setLocation {*}[centre [$chosen getBBox]]
  }
}
puts "SRAM taps: [dict size $settled] of [llength $sram_buffers] within $sram_tap_tolerance ps after $pass passes"
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Scan chains in tree order
# ----------------------------------------------------------------------

order_scan_chains $build/scan_chains.txt $build/scan_chains_tree.txt $scan_leaf_penalty $fast_corner

# ----------------------------------------------------------------------
# Tree as built
# ----------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency
foreach corner [list $slow_corner $fast_corner] {
  report_clock_skew -corner $corner
  report_clock_skew -hold -corner $corner
  report_checks -path_delay min_max -scenes $corner -format slack_only
}

# ----------------------------------------------------------------------
# Port budgets from the tree
# ----------------------------------------------------------------------

# The SDC read before the tree gave the port delays the clock alone. It is
# read again on the tree's estimates, so that each delay takes the register
# nearest the mean arrival as its reference pin, and replaces the first.
read_constraints {estimate_parasitics -placement}

# ----------------------------------------------------------------------
# Port gates late by the tree
# ----------------------------------------------------------------------

# The gates of port_gate_master still see their clock well ahead of the
# register mean. Each gets buffers ahead of its clock pin until its enable
# keeps port_gate_slack of setup, as far as its registers, which sit on
# port paths, stay within port_gate_window (ps) of the mean. A gate whose
# registers came out early is brought back towards the mean as well.
if {[llength $port_gate_master]} {
  # The tree builder balances a gate's registers against the mean with
  # whatever buffers it picks below the gate, so a slow subtree clocks the
  # gate early. Where port_gate_tree_buffer names a master, the subtree's
  # buffers from the tree's list take it (its root buffer stays), and the
  # registers, now early, give the pads below that much more room to clock
  # the gate later.
  if {[llength $port_gate_tree_buffer]} {
    set tree_master [[ord::get_db] findMaster $port_gate_tree_buffer]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $port_gate_master || [$inst isDoNotTouch]} {
        continue
      }
      set resized 0
      set nets [list [[$inst findITerm GCLK] getNet]]
      while {[llength $nets]} {
        set next {}
        foreach net $nets {
          foreach iterm [$net getITerms] {
            set buffer [$iterm getInst]
            set master [[$buffer getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^BUF} $master]} {
              continue
            }
            if {$master in $clock_buffers && $master ne $port_gate_tree_buffer} {
              $buffer swapMaster $tree_master
              incr resized
            }
            lappend next [[$buffer findITerm Y] getNet]
          }
        }
        set nets $next
      }
      puts "port gate [$inst getName]: $resized tree buffers -> $port_gate_tree_buffer"
    }
    detailed_placement
    estimate_parasitics -placement
  }

  set means {}
  foreach clock [all_clocks] {
    dict set means [get_name $clock] [register_mean_arrival $clock]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $port_gate_master || [$inst isDoNotTouch]} {
      continue
    }
    set name [string map {[ \\[ ] \\]} [$inst getName]]
    set mean [dict get $means [get_name [lindex [get_property [get_pins $name/CLK] clocks] 0]]]
    set sinks {}
    foreach pin [get_fanout -from [get_pins $name/GCLK] -endpoints_only -flat] {
      if {[get_property $pin is_register_clock]} {
        lappend sinks $pin
      }
    }
    if {![llength $sinks]} {
      continue
    }
    set arrivals [lmap pin $sinks {get_property $pin arrival_max_rise}]
    set early [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}]
    set late [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
    set slack [get_property [get_pins $name/ENA] slack_max]
    set wanted [expr {max($port_gate_slack - $slack, -$port_gate_window / 2.0 - $early, 0.0)}]
    set room [expr {$port_gate_window - $late}]
    set delay [expr {min($wanted, $room)}]
    set start [get_property [get_pins $name/CLK] arrival_max_rise]
    set count 0
    while {$count < $port_gate_pads && [get_property [get_pins $name/CLK] arrival_max_rise] - $start < $delay - $port_gate_step / 2.0} {
      set location [$inst getLocation]
      set pad [insert_buffer -buffer_cell $port_gate_pad -load_pins [get_pins $name/CLK] \
        -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
        -buffer_name port_gate_pad -net_name port_gate_pad]
      estimate_parasitics -placement
      if {[get_property [get_pins $name/CLK] arrival_max_rise] - $start > $room} {
        remove_buffers [get_full_name $pad]
        estimate_parasitics -placement
        break
      }
      incr count
    }
    puts [format "port gate %s: enable %.1f ps, registers %+.1f to %+.1f ps of the mean, %d pads, clock %+.1f ps" \
      [$inst getName] $slack $early $late $count [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $start}]]
  }
  detailed_placement
  read_constraints {estimate_parasitics -placement}
}

report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------

repair_timing -setup {*}$setup_repair_options -setup_margin $setup_margin
detailed_placement

# Hold is repaired here only where an end misses the ECO's margin by more
# than the placement estimate can read worse than the routes. The database
# before it serves the census of the delay cells.
estimate_parasitics -placement
write_db $build/cts_prehold.odb
set tree_hold_margin [expr {$eco_hold_margin - $placement_hold_error}]
unset_dont_use $hold_delay_cells
repair_hold $tree_hold_margin
merge_delay_chains $hold_delay_cells $tree_hold_margin $delay_chain_guard
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
foreach corner [list $slow_corner $fast_corner] {
  puts "== corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only
  report_clock_skew -corner $corner
  report_clock_skew -hold -corner $corner
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_tns
report_wns
report_design_area

write_db $build/cts.odb
write_def $build/cts.def
write_sdc $build/cts.sdc

set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $build/cts.v
