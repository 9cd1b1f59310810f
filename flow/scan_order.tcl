# ----------------------------------------------------------------------
# scan_order.tcl : scan chains re-ordered on the clock tree
# ----------------------------------------------------------------------

namespace eval scan_order {
  variable cell_kinds {^(BUF|INV|CKINV|HB)}
  variable neighbours 10
}

proc scan_order::plain {name} {
  string map {\\ {}} $name
}

proc scan_order::centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Spare flops stay off the chains.
proc scan_order::is_flop {inst} {
  expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

# ----------------------------------------------------------------------
# Chains in the database
# ----------------------------------------------------------------------

# The flop or scan input port behind an SI net, through the buffers and
# inverters that repair put into the link
proc scan_order::link_source {net} {
  variable cell_kinds
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return $inst
    }
    if {![regexp $cell_kinds [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The pin on the last flop's output net that leads to scan_out, and that
# flop
proc scan_order::tail_of {bterm} {
  variable cell_kinds
  set load $bterm
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return [list $load $inst]
    }
    if {![regexp $cell_kinds [[$inst getMaster] getName]]} {
      break
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
  error "[$bterm getName] leads to no scan flop"
}

# The net behind scan_in that the first SI of a chain takes: the port's
# own net, or the output of the buffers that serve the port alone.
proc scan_order::head_net {bterm} {
  set net [$bterm getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# Chains as a list of {clock flops}, from scan_in[k] through SI to the
# flop that drives scan_out[k]
proc scan_order::read_chains {block clocks} {
  set heads {}
  set count 0
  foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
      continue
    }
    incr count
    set source [link_source [[$inst findITerm SI] getNet]]
    if {$source eq ""} {
      error "SI of [$inst getName] comes from no scan flop or scan input"
    }
    if {[string match scan_in* $source]} {
      set name $source
    } else {
      set name [$source getName]
    }
    if {[info exists following($name)]} {
      error "$name feeds the SI pins of [$following($name) getName] and [$inst getName]"
    }
    set following($name) $inst
  }

  set chains {}
  for {set index 0} {$index < [llength $clocks]} {incr index} {
    set port "scan_in\[$index\]"
    if {![info exists following($port)]} {
      error "$port drives no scan flop"
    }
    set flops [list $following($port)]
    while {[info exists following([[lindex $flops end] getName])] && [llength $flops] <= $count} {
      lappend flops $following([[lindex $flops end] getName])
    }
    lassign [tail_of [$block findBTerm "scan_out\[$index\]"]] load last
    if {$last ne [lindex $flops end]} {
      error "scan_out\[$index\] is not driven by the end of chain $index"
    }
    lappend chains [list [lindex $clocks $index] $flops]
  }
  return $chains
}

# Clock of each chain, as the stitch wrote it
proc scan_order::chain_clocks {file} {
  set handle [open $file]
  gets $handle
  set clocks {}
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] chain clock
    if {$chain == [llength $clocks]} {
      lappend clocks $clock
    }
  }
  close $handle
  return $clocks
}

# ----------------------------------------------------------------------
# Figures of an order
# ----------------------------------------------------------------------

# The leaf of a flop is the cell on its clock net: a tree buffer, or a
# clock gate whose output reaches the flop without a buffer.
proc scan_order::leaf {inst} {
  [[driver_of [[$inst findITerm CLK] getNet]] getInst] getName
}

proc scan_order::same_leaf_links {flops} {
  set count 0
  set previous ""
  foreach inst $flops {
    set leaf [leaf $inst]
    if {$leaf eq $previous} {
      incr count
    }
    set previous $leaf
  }
  return $count
}

# Manhattan wire from the scan pins through every flop and back, as the
# stitch estimates it
proc scan_order::chain_wire {flops origin dbu} {
  lassign $origin last_x last_y
  set wire 0.0
  foreach inst $flops {
    lassign [centre $inst] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    lassign [list $x $y] last_x last_y
  }
  lassign $origin x y
  expr {($wire + abs($x - $last_x) + abs($y - $last_y)) / $dbu}
}

proc scan_order::end_distance {inst origin dbu} {
  lassign [centre $inst] x y
  expr {(abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])) / double($dbu)}
}

# Hold slack of every SI pin at the fast corner, by the timer's report,
# in bins (ps)
proc scan_order::hold_bins {corner scratch} {
  set pins {}
  foreach pin [get_pins -hierarchical */SI] {
    if {![string match spare_* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  report_checks -path_delay min -scenes $corner -to $pins -group_path_count [expr {2 * [llength $pins]}] \
    -endpoint_path_count 1 -format end -no_line_splits > $scratch
  set handle [open $scratch]
  set text [read $handle]
  close $handle
  file delete $scratch

  set edges {-20 -10 0 3 10 20}
  set bins [lrepeat [expr {[llength $edges] + 1}] 0]
  set worst ""
  set count 0
  foreach {- slack} [regexp -all -inline -line {/SI \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $text] {
    set bin 0
    while {$bin < [llength $edges] && $slack >= [lindex $edges $bin]} {
      incr bin
    }
    lset bins $bin [expr {[lindex $bins $bin] + 1}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    incr count
  }
  if {$count != [llength $pins]} {
    error "hold report holds $count of [llength $pins] SI pins"
  }
  return [list $bins $worst]
}

proc scan_order::print_bins {label bins worst} {
  puts [format "scan order: %-7s %8d %8d %8d %8d %8d %8d %8d %8.1f" $label {*}$bins $worst]
}

# ----------------------------------------------------------------------
# Order within a chain
# ----------------------------------------------------------------------

# Units are single flops and whole synchronizers, first stages ahead, so
# no move can split a synchronizer or leave a first stage last.
proc scan_order::units_of {flops} {
  set units {}
  set prefix ""
  foreach inst $flops {
    if {[regexp {^(.*)\.(meta_q|stage_q)(\[|\$)} [plain [$inst getName]] -> name]} {
      if {$name eq $prefix} {
        lset units end [concat [lindex $units end] [list $inst]]
        continue
      }
      set prefix $name
    } else {
      set prefix ""
    }
    lappend units [list $inst]
  }
  return $units
}

# Cost of the link from unit a to unit b: its Manhattan length (um), and
# the penalty when the two flops hang on different leaves. Index -1 is
# the scan pins at either end.
proc scan_order::cost {a b} {
  variable tail_x
  variable tail_y
  variable tail_leaf
  variable head_x
  variable head_y
  variable head_leaf
  variable penalty
  expr {abs($tail_x($a) - $head_x($b)) + abs($tail_y($a) - $head_y($b))
        + ($tail_leaf($a) eq $head_leaf($b) ? 0.0 : $penalty)}
}

# Local search on the chain's units with the pins fixed at both ends:
# single units moved between two neighbours, and runs of single flops
# reversed, for as long as either lowers the cost. Each unit is tried
# against its nearest units by the same cost, and again after a move
# around it.
proc scan_order::improve {units origin dbu} {
  variable tail_x
  variable tail_y
  variable tail_leaf
  variable head_x
  variable head_y
  variable head_leaf
  variable neighbours
  array unset tail_x
  array unset tail_y
  array unset tail_leaf
  array unset head_x
  array unset head_y
  array unset head_leaf

  set count [llength $units]
  lassign $origin x y
  foreach array {tail_x head_x} {
    set ${array}(-1) [expr {double($x) / $dbu}]
  }
  foreach array {tail_y head_y} {
    set ${array}(-1) [expr {double($y) / $dbu}]
  }
  set tail_leaf(-1) ""
  set head_leaf(-1) ""
  set single {}
  for {set id 0} {$id < $count} {incr id} {
    set unit [lindex $units $id]
    lassign [centre [lindex $unit 0]] x y
    set head_x($id) [expr {double($x) / $dbu}]
    set head_y($id) [expr {double($y) / $dbu}]
    set head_leaf($id) [leaf [lindex $unit 0]]
    lassign [centre [lindex $unit end]] x y
    set tail_x($id) [expr {double($x) / $dbu}]
    set tail_y($id) [expr {double($y) / $dbu}]
    set tail_leaf($id) [leaf [lindex $unit end]]
    lappend single [expr {[llength $unit] == 1}]
  }

  # Nearest units by cost, from a grid of 4 um
  set grid_step 4.0
  for {set id 0} {$id < $count} {incr id} {
    lappend grid([expr {int($head_x($id) / $grid_step)}],[expr {int($head_y($id) / $grid_step)}]) $id
  }
  for {set id 0} {$id < $count} {incr id} {
    set column [expr {int($head_x($id) / $grid_step)}]
    set row [expr {int($head_y($id) / $grid_step)}]
    for {set reach 1} {$reach <= 6} {incr reach} {
      set found {}
      for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
        for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
          if {[info exists grid($i,$j)]} {
            lappend found {*}$grid($i,$j)
          }
        }
      }
      if {[llength $found] > $neighbours} {
        break
      }
    }
    set keyed {}
    foreach other $found {
      if {$other != $id} {
        lappend keyed [list [cost $id $other] $other]
      }
    }
    set near($id) [lmap item [lrange [lsort -real -index 0 $keyed] 0 [expr {$neighbours - 1}]] {lindex $item 1}]
  }

  # Sequence with the pins at both ends
  set sequence -1
  for {set id 0} {$id < $count} {incr id} {
    lappend sequence $id
  }
  lappend sequence -1
  for {set position 1} {$position <= $count} {incr position} {
    set at([lindex $sequence $position]) $position
  }
  set queue {}
  for {set id 0} {$id < $count} {incr id} {
    lappend queue $id
    set waiting($id) 1
  }

  while {[llength $queue]} {
    set id [lindex $queue end]
    set queue [lreplace $queue end end]
    unset waiting($id)
    set touched {}

    # Move the unit between two others
    set k $at($id)
    set before [lindex $sequence [expr {$k - 1}]]
    set after [lindex $sequence [expr {$k + 1}]]
    set gain [expr {[cost $before $id] + [cost $id $after] - [cost $before $after]}]
    set best ""
    set best_add $gain
    foreach other $near($id) {
      set j $at($other)
      foreach left [list [expr {$j - 1}] $j] {
        if {$left == $k || $left == $k - 1} {
          continue
        }
        set a [lindex $sequence $left]
        set b [lindex $sequence [expr {$left + 1}]]
        set add [expr {[cost $a $id] + [cost $id $b] - [cost $a $b]}]
        if {$add < $best_add - 1e-6} {
          set best $left
          set best_add $add
        }
      }
    }
    if {$best ne ""} {
      set sequence [lreplace $sequence $k $k]
      if {$best > $k} {
        incr best -1
      }
      set sequence [linsert $sequence [expr {$best + 1}] $id]
      set low [expr {min($k, $best + 1)}]
      set high [expr {max($k, $best + 1)}]
      for {set position $low} {$position <= $high} {incr position} {
        set at([lindex $sequence $position]) $position
      }
      lappend touched $before $after [lindex $sequence $best] [lindex $sequence [expr {$best + 2}]] $id
    } elseif {[lindex $single $id]} {

      # Reverse the run that ends at a near unit, so the two link up
      set k $at($id)
      foreach other $near($id) {
        set j $at($other)
        if {$j > $k + 1} {
          set first [expr {$k + 1}]
          set last $j
        } elseif {$j < $k - 1} {
          set first $j
          set last [expr {$k - 1}]
        } else {
          continue
        }
        set outer_left [lindex $sequence [expr {$first - 1}]]
        set outer_right [lindex $sequence [expr {$last + 1}]]
        set inner_left [lindex $sequence $first]
        set inner_right [lindex $sequence $last]
        set delta [expr {[cost $outer_left $inner_right] + [cost $inner_left $outer_right]
                         - [cost $outer_left $inner_left] - [cost $inner_right $outer_right]}]
        if {$delta >= -1e-6} {
          continue
        }
        set run [lrange $sequence $first $last]
        if {[lsearch -exact [lmap unit $run {lindex $single $unit}] 0] >= 0} {
          continue
        }
        set sequence [lreplace $sequence $first $last {*}[lreverse $run]]
        for {set position $first} {$position <= $last} {incr position} {
          set at([lindex $sequence $position]) $position
        }
        lappend touched $outer_left $outer_right $inner_left $inner_right
        break
      }
    }
    foreach unit $touched {
      if {$unit >= 0 && ![info exists waiting($unit)]} {
        lappend queue $unit
        set waiting($unit) 1
      }
    }
  }

  set order {}
  foreach id [lrange $sequence 1 end-1] {
    lappend order {*}[lindex $units $id]
  }
  return $order
}

# ----------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------

# A buffer or inverter left driving nothing goes with its output net, and
# so on back along its input.
proc scan_order::remove_dead {net} {
  variable cell_kinds
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {[llength [$net getITerms]] > ($driver eq "" ? 0 : 1)} {
      break
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      break
    }
    set inst [$driver getInst]
    if {![regexp $cell_kinds [[$inst getMaster] getName]]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# Connects the SI pins whose flop has a new predecessor, and the end of
# the chain, and returns the names of the nets they left.
proc scan_order::rewire {block index old new} {
  set head [head_net [$block findBTerm "scan_in\[$index\]"]]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  lassign [tail_of $out_port] tail_load

  set previous ""
  foreach inst $old {
    set source([$inst getName]) $previous
    set previous $inst
  }

  set left {}
  set previous ""
  foreach inst $new {
    if {$source([$inst getName]) ne $previous} {
      set si [$inst findITerm SI]
      lappend left [[$si getNet] getName]
      $si disconnect
      $si connect [expr {$previous eq "" ? $head : [[$previous findITerm QN] getNet]}]
    }
    set previous $inst
  }

  # The end of the chain, and the stitch's scan_out buffer with it
  if {[lindex $new end] ne [lindex $old end]} {
    lappend left [[$tail_load getNet] getName]
    $tail_load disconnect
    $tail_load connect [[[lindex $new end] findITerm QN] getNet]
    if {$tail_load ne $out_port && [[$tail_load getInst] getName] eq "scan_out_buffer_$index"} {
      [$tail_load getInst] setLocation {*}[centre [lindex $new end]]
      [$tail_load getInst] setPlacementStatus PLACED
    }
  }
  return $left
}

# ----------------------------------------------------------------------
# Order on the tree
# ----------------------------------------------------------------------

# Re-orders every chain of the block on its placed and clocked flops and
# writes the new order to order_file. Each chain keeps its flops, its
# ports and its length, so domains and lengths stay the stitch's.
proc order_scan_chains {stitch_file order_file penalty corner} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scan_order::penalty $penalty

  set ports_x 0
  set ports_y 0
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
      set box [$bterm getBBox]
      incr ports_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr ports_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr ports
    }
  }
  set origin [list [expr {double($ports_x) / $ports}] [expr {double($ports_y) / $ports}]]

  set chains [scan_order::read_chains $block [scan_order::chain_clocks $stitch_file]]
  estimate_parasitics -placement
  lassign [scan_order::hold_bins $corner [file rootname $order_file].hold] bins_before worst_before

  # New order of every chain
  puts [format "scan order: %5s %-8s %5s %14s %18s %13s" chain clock flops "same-leaf links" "estimated wire um" \
    "ends um"]
  set totals {0 0 0 0.0 0.0}
  set orders {}
  set index 0
  foreach chain $chains {
    lassign $chain clock old
    set new [scan_order::improve [scan_order::units_of $old] $origin $dbu]
    if {[lsort [lmap inst $new {$inst getName}]] ne [lsort [lmap inst $old {$inst getName}]]} {
      error "chain $index lost or gained flops in the new order"
    }
    set figures [list [expr {[llength $old] - 1}] [scan_order::same_leaf_links $old] [scan_order::same_leaf_links $new] \
      [scan_order::chain_wire $old $origin $dbu] [scan_order::chain_wire $new $origin $dbu]]
    set totals [lmap total $totals figure $figures {expr {$total + $figure}}]
    puts [format "scan order: %5d %-8s %5d %5d -> %5d %7.1f -> %7.1f %6.1f %6.1f" $index $clock [llength $new] \
      {*}[lrange $figures 1 end] [scan_order::end_distance [lindex $new 0] $origin $dbu] \
      [scan_order::end_distance [lindex $new end] $origin $dbu]]
    lappend orders $new
    incr index
  }
  puts [format "scan order: same-leaf links %d -> %d of %d" {*}[lrange $totals 1 2] [lindex $totals 0]]
  puts [format "scan order: chain wire %.0f -> %.0f um estimated" {*}[lrange $totals 3 4]]

  # Rewiring, then the buffers left dead
  set left {}
  set index 0
  foreach chain $chains new $orders {
    lappend left {*}[scan_order::rewire $block $index [lindex $chain 1] $new]
    incr index
  }
  set removed 0
  foreach name [lsort -unique $left] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      incr removed [scan_order::remove_dead $net]
    }
  }
  puts "scan order: [llength $left] pins rewired, $removed buffers and inverters left dead removed"
  detailed_placement

  set check [scan_order::read_chains $block [lmap chain $chains {lindex $chain 0}]]
  foreach chain $check new $orders {
    if {[lindex $chain 1] ne $new} {
      error "the rewired chains differ from the new order"
    }
  }

  estimate_parasitics -placement
  lassign [scan_order::hold_bins $corner [file rootname $order_file].hold] bins_after worst_after
  puts [format "scan order: %-7s %8s %8s %8s %8s %8s %8s %8s %8s" "hold ps" "< -20" "-20..-10" "-10..0" \
    "0..3" "3..10" "10..20" ">= 20" worst]
  scan_order::print_bins before $bins_before $worst_before
  scan_order::print_bins after $bins_after $worst_after

  set handle [open $order_file w]
  puts $handle "chain\tclock\tposition\tflop"
  set index 0
  foreach chain $chains new $orders {
    set position 0
    foreach inst $new {
      puts $handle "$index\t[lindex $chain 0]\t$position\t[scan_order::plain [$inst getName]]"
      incr position
    }
    incr index
  }
  close $handle
}
