# ----------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)

read_db $build/global.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] database.tcl]

# The clock port behind a clock pin, through clock gates, buffers and
# inverters.
proc clock_port {net} {
  global clock_of_net
  set visited {}
  set port ""
  while {$net ne "NULL"} {
    set id [$net getId]
    if {[info exists clock_of_net($id)]} {
      set port $clock_of_net($id)
      break
    }
    lappend visited $id
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$port ne "" || $driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  foreach id $visited {
    set clock_of_net($id) $port
  }
  return $port
}

proc net_of {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# A tie cell, or a buffer hanging from one, left without loads is removed
# with its output net.
proc remove_if_dead {inst} {
  if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
    return
  }
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
      lappend outputs $net
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    set driver [driver_of $net]
    if {$driver ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      remove_if_dead [$driver getInst]
    }
  }
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend flops $inst
  }
}

set chain_clocks [list core_clk $scan_chains_core cmd_clk $scan_chains_cmd]
dict for {clock count} $chain_clocks {
  dict set flops_of $clock {}
}
foreach inst $flops {
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops_of $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend flops_of $clock $inst
}

# ----------------------------------------------------------------------
# Units of order
# ----------------------------------------------------------------------

set ports_x 0
set ports_y 0
set ports 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
    lassign [centre [$bterm getBBox]] x y
    set ports_x [expr {$ports_x + $x}]
    set ports_y [expr {$ports_y + $y}]
    incr ports
  }
}
set origin_x [expr {double($ports_x) / $ports}]
set origin_y [expr {double($ports_y) / $ports}]

# The flops of each asr_sync instance travel as one unit, first stages
# (meta_q) ahead of the later ones, so no chain can end on a first stage.
# A first stage at the end of a chain would also drive the scan output,
# which no scan mux blocks, and the crossing check fails it then.
dict for {clock insts} $flops_of {
  set synchronizers {}
  set units {}
  foreach inst $insts {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*)\.(meta_q|stage_q)(\[|\$)} $name -> prefix stage]} {
      dict lappend synchronizers $prefix [list [expr {$stage eq "meta_q" ? 0 : 1}] $name $inst]
    } else {
      lappend units [list $inst]
    }
  }
  dict for {prefix members} $synchronizers {
    if {[lsearch -index 0 $members 1] < 0} {
      error "synchronizer $prefix has no stage after meta_q"
    }
    lappend units [lmap member [lsort -index 0 -integer [lsort -index 1 -dictionary $members]] {lindex $member 2}]
  }

  # Angle and distance from the scan pins, at the first flop of a unit
  set placed {}
  foreach unit $units {
    lassign [centre [[lindex $unit 0] getBBox]] x y
    set dx [expr {($x - $origin_x) / $dbu}]
    set dy [expr {($y - $origin_y) / $dbu}]
    lappend placed [list [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}] $unit]
  }
  dict set units_of $clock [lsort -real -index 0 $placed]
  puts "scan stitch: $clock has [llength $insts] flops in [llength $units] units, [dict size $synchronizers] synchronizers"
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

# Each chain takes a wedge of the die as seen from the scan pins, with
# an equal share of its clock's flops. A wedge is walked out along its
# lower half and back along its upper half in bands of equal distance
# from the pins, sweeping across the band in alternate directions, so
# both ends of every chain lie near the pins. Bands of five rows gave the
# least chain wire of the widths tried, from one row to 8 um.
set band_width 1.35

proc band_order {placed band_width last_band direction} {
  set keyed {}
  foreach item $placed {
    lassign $item angle radius unit
    set band [expr {int($radius / $band_width)}]
    set sweep [expr {($last_band - $band) % 2 == 0 ? $angle : -$angle}]
    lappend keyed [list $band $sweep $unit]
  }
  set order {}
  foreach item [lsort -integer -$direction -index 0 [lsort -real -index 1 $keyed]] {
    lappend order {*}[lindex $item 2]
  }
  return $order
}

proc flop_count {placed} {
  set count 0
  foreach item $placed {
    incr count [llength [lindex $item 2]]
  }
  return $count
}

proc split_by_count {placed parts} {
  set total [flop_count $placed]
  set before 0
  for {set part 0} {$part < $parts} {incr part} {
    set items($part) {}
  }
  foreach item $placed {
    set size [llength [lindex $item 2]]
    lappend items([expr {min($parts - 1, int(($before + $size / 2.0) * $parts / $total))}]) $item
    incr before $size
  }
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend result $items($part)
  }
  return $result
}

set chains {}
dict for {clock count} $chain_clocks {
  foreach wedge [split_by_count [dict get $units_of $clock] $count] {
    set last_band 0
    foreach item $wedge {
      set last_band [expr {max($last_band, int([lindex $item 1] / $band_width))}]
    }
    lassign [split_by_count $wedge 2] outward inward
    lappend chains [list $clock [concat [band_order $outward $band_width $last_band increasing] \
                                        [band_order $inward $band_width $last_band decreasing]]]
  }
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

# The swap left the tie net dont_touch against repair, and SI and SE can
# leave it only once that is cleared.
set tie_net [$block findNet scan_tie_lo]
$tie_net setDoNotTouch 0

set out_buffer BUFx2_ASAP7_75t_R
set handle [open $::env(DONT_USE)]
set barred [split [string trim [read $handle]]]
close $handle
set allowed [expr {$out_buffer ni $barred}]
foreach pattern $dont_use_cells {
  if {[string match $pattern $out_buffer]} {
    set allowed 0
  }
}
if {!$allowed} {
  error "$out_buffer is not on the approved list"
}

set chain_index 0
foreach chain $chains {
  lassign $chain clock order
  set in_port [$block findBTerm "scan_in\[$chain_index\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
    $in_port connect $previous
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [net_of [$inst findITerm QN] "scan_open_qn_[incr open_outputs]"]
  }

  # The synthesized tie and buffer on the scan output give way to a
  # buffer at the last flop.
  set out_port [$block findBTerm "scan_out\[$chain_index\]"]
  set out_net [$out_port getNet]
  set driver [driver_of $out_net]
  if {$driver ne ""} {
    set old [$driver getInst]
    $driver disconnect
    remove_if_dead $old
  }
  set buffer [odb::dbInst_create $block [$db findMaster $out_buffer] "scan_out_buffer_$chain_index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [centre [[lindex $order end] getBBox]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr chain_index
}

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------

# Every SE hangs on the port, and repair in the place stage builds the
# tree. On this design that gave 175 ps of slack against the one-period
# bound with about 800 buffers, where a tree binned by location in this
# script gave 149 ps with 1,629.
set scan_en [[$block findBTerm scan_en] getNet]
foreach chain $chains {
  foreach inst [lindex $chain 1] {
    set se [$inst findITerm SE]
    $se disconnect
    $se connect $scan_en
  }
}
puts "scan stitch: [llength [$scan_en getITerms]] pins on scan_en for repair to buffer"

# ----------------------------------------------------------------------
# Tie net
# ----------------------------------------------------------------------

if {[llength [$tie_net getITerms]] != 1} {
  error "scan_tie_lo still has [expr {[llength [$tie_net getITerms]] - 1}] loads"
}
remove_if_dead [[driver_of $tie_net] getInst]

# ----------------------------------------------------------------------
# Chain order and wire estimate
# ----------------------------------------------------------------------

set handle [open $build/scan_chains.txt w]
puts $handle "chain\tclock\tposition\tflop"
set total_wire 0.0
set chain_index 0
foreach chain $chains {
  lassign $chain clock order
  lassign [list $origin_x $origin_y] last_x last_y
  set wire 0.0
  set longest 0.0
  set position 0
  foreach inst $order {
    puts $handle "$chain_index\t$clock\t$position\t[string map {\\ {}} [$inst getName]]"
    lassign [centre [$inst getBBox]] x y
    set link [expr {double(abs($x - $last_x) + abs($y - $last_y)) / $dbu}]
    set wire [expr {$wire + $link}]
    if {$position > 0} {
      set longest [expr {max($longest, $link)}]
    }
    lassign [list $x $y] last_x last_y
    incr position
  }
  set to_port [expr {(abs($last_x - $origin_x) + abs($last_y - $origin_y)) / double($dbu)}]
  set wire [expr {$wire + $to_port}]
  set total_wire [expr {$total_wire + $wire}]
  puts [format "scan stitch: chain %2d %-8s %5d flops, %7.1f um, longest link %5.1f um, end %5.1f um from the pins" \
    $chain_index $clock [llength $order] $wire $longest $to_port]
  incr chain_index
}
close $handle
puts [format "scan stitch: %.0f um of chain wire estimated" $total_wire]

write_db $build/stitch.odb
write_def $build/stitch.def
