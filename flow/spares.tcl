# ----------------------------------------------------------------------
# spares.tcl : spare cell groups, fixed and tied off
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)

read_db $build/stitch.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
        && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc grown {box margin} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

proc box_of {dbbox} {
  list [$dbbox xMin] [$dbbox yMin] [$dbbox xMax] [$dbbox yMax]
}

# ----------------------------------------------------------------------
# Keep-outs and rows
# ----------------------------------------------------------------------

# Every blockage, hard or soft, is kept out: the channels, the clock
# strips and the payload mouths. So is every macro with its halo.
set clearance [expr {round($spare_clearance * $dbu)}]
set keepouts {}
foreach blockage [$block getBlockages] {
  lappend keepouts [grown [box_of [$blockage getBBox]] $clearance]
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [grown [box_of [$inst getBBox]] [expr {$halo + $clearance}]]
  }
}

# Rows by their lower edge, each piece with its sites and its fixed cells
set site_width 0
set row_height 0
foreach row [$block getRows] {
  set box [box_of [$row getBBox]]
  dict lappend rows_at [lindex $box 1] [list [lindex $box 0] [lindex $box 2] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}
set row_ys [lsort -integer [dict keys $rows_at]]

set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [box_of [$inst getBBox]]
    dict lappend occupied [lindex $box 1] [list [lindex $box 0] [lindex $box 2]]
  }
}

# ----------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------

set members {}
foreach {name function master count} $spare_group {
  if {[$db findMaster $master] eq "NULL"} {
    error "spare master $master is not in the libraries"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend members [list [expr {$count > 1 ? "${name}_$index" : $name}] $function $master]
  }
}
set tie_master [$db findMaster $spare_tie_cell]
lappend members [list tielo tie $spare_tie_cell]

set total_width 0
foreach member $members {
  incr total_width [[$db findMaster [lindex $member 2]] getWidth]
}

# ----------------------------------------------------------------------
# Placement of one group
# ----------------------------------------------------------------------

# The members are packed from the left on two rows, half the width on
# each, stepping over the fixed cells. The result is a list of
# {member x y orient}, or empty when the rows do not hold the group.
proc pack_group {left bottom} {
  global rows_at occupied members total_width site_width row_height db keepouts
  set placed {}
  set row 0
  set row_width 0
  set y $bottom
  set x $left
  foreach member $members {
    set width [[$db findMaster [lindex $member 2]] getWidth]
    if {$row == 0 && $row_width + $width / 2 > $total_width / 2} {
      set row 1
      set y [expr {$bottom + $row_height}]
      set x $left
    }
    if {![dict exists $rows_at $y]} {
      return {}
    }
    set moved 1
    while {$moved} {
      set moved 0
      foreach span [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}] {
        lassign $span x0 x1
        if {$x < $x1 && $x0 < $x + $width} {
          set x [expr {$x1 + (($x1 - $left) % $site_width ? $site_width - ($x1 - $left) % $site_width : 0)}]
          set moved 1
        }
      }
    }
    set orient ""
    foreach piece [dict get $rows_at $y] {
      lassign $piece x0 x1 piece_orient
      if {$x0 <= $x && $x + $width <= $x1 && ($x - $x0) % $site_width == 0} {
        set orient $piece_orient
      }
    }
    if {$orient eq ""} {
      return {}
    }
    foreach keepout $keepouts {
      if {[overlaps [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]] $keepout]} {
        return {}
      }
    }
    lappend placed [list $member $x $y $orient]
    incr x $width
    if {$row == 0} {
      incr row_width $width
    }
  }
  return $placed
}

# Site-aligned left edge near x in the row piece at y
proc site_left {x y} {
  global rows_at site_width
  foreach piece [dict get $rows_at $y] {
    lassign $piece x0 x1
    if {$x0 <= $x && $x < $x1} {
      return [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
    }
  }
  return ""
}

# ----------------------------------------------------------------------
# Domains of the stitched flops
# ----------------------------------------------------------------------

set handle [open $build/scan_chains.txt]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] - clock - flop
  set clock_of($flop) $clock
}
close $handle
set flop_points {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[info exists clock_of($name)]} {
    lassign [$inst getLocation] x y
    lappend flop_points [list $x $y $clock_of($name)]
  }
}

# ----------------------------------------------------------------------
# Groups on the grid
# ----------------------------------------------------------------------

set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set reach [expr {round($spare_reach * $dbu)}]
proc both_ways {reach step} {
  set steps {}
  for {set offset 0} {$offset <= $reach} {incr offset $step} {
    lappend steps $offset
    if {$offset} {
      lappend steps [expr {-$offset}]
    }
  }
  return $steps
}
set row_steps [both_ways $reach $row_height]
set site_steps [both_ways $reach [expr {4 * $site_width}]]

set groups {}
for {set gy [expr {[$core yMin] + $pitch / 2}]} {$gy < [$core yMax]} {incr gy $pitch} {
  for {set gx [expr {[$core xMin] + $pitch / 2}]} {$gx < [$core xMax]} {incr gx $pitch} {
    set found {}
    foreach dy $row_steps {
      set target_y [expr {$gy + $dy}]
      set bottom ""
      foreach y $row_ys {
        if {$y <= $target_y && $target_y < $y + $row_height} {
          set bottom $y
        }
      }
      if {$bottom eq ""} {
        continue
      }
      foreach dx $site_steps {
        set left [site_left [expr {$gx + $dx - $total_width / 4}] $bottom]
        if {$left eq ""} {
          continue
        }
        set found [pack_group $left $bottom]
        if {[llength $found]} {
          break
        }
      }
      if {[llength $found]} {
        break
      }
    }
    if {![llength $found]} {
      continue
    }
    foreach item $found {
      lassign $item member x y
      set width [[$db findMaster [lindex $member 2]] getWidth]
      dict lappend occupied $y [list $x [expr {$x + $width}]]
    }
    lappend groups [list $gx $gy $found]
  }
}

# ----------------------------------------------------------------------
# Instances, ties and the spare list
# ----------------------------------------------------------------------

set outline [open $build/outline.json]
set text [read $outline]
close $outline
regexp {"notch_x": ([0-9.]+)} $text -> notch_x
regexp {"notch_y": ([0-9.]+)} $text -> notch_y

proc region_of {x y} {
  global notch_x notch_y
  if {[um $x] >= $notch_x} {
    return "south arm"
  } elseif {[um $y] >= $notch_y} {
    return "west arm"
  }
  return "south-west corner"
}

# A group's flop takes cmd_clk where that clock has at least an eighth of
# the stitched flops within half a pitch of the group's point, because the
# command domain is small and its flops mix with the core's.
proc domain_of {gx gy} {
  global flop_points pitch
  set counts [dict create core_clk 0 cmd_clk 0]
  foreach point $flop_points {
    lassign $point x y clock
    if {abs($x - $gx) <= $pitch / 2 && abs($y - $gy) <= $pitch / 2} {
      dict incr counts $clock
    }
  }
  set cmd [dict get $counts cmd_clk]
  expr {$cmd > 0 && 8 * $cmd >= $cmd + [dict get $counts core_clk] ? "cmd_clk" : "core_clk"}
}

set listed {}
set list_file [open $build/spares.txt w]
puts $list_file [join {instance master function group domain region x_um y_um orient pins} \t]
set number 0
set area 0.0
set functions [dict create]
foreach group $groups {
  lassign $group gx gy found
  set label [format g%03d [incr number]]
  set domain [domain_of $gx $gy]
  set region [region_of $gx $gy]

  set tie_net [odb::dbNet_create $block spare_${label}_tielo_net]
  foreach item $found {
    lassign $item member x y orient
    lassign $member name function master_name
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${label}_$name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {$function eq "tie" && $name eq "tielo"} {
      [$inst findITerm L] connect $tie_net
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} {
        continue
      }
      $iterm connect $tie_net
    }

    # Flops stay free of dont_touch, which the tree builder refuses.
    if {$function ne "dff"} {
      $inst setDoNotTouch 1
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    dict incr functions $function
    lappend listed [list $inst $function $label [expr {$function eq "dff" ? $domain : ""}] $region]
  }
  $tie_net setDoNotTouch 1
}
global_connect

foreach entry $listed {
  lassign $entry inst function label domain region
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]"
  }
  lassign [$inst getLocation] x y
  puts $list_file [join [list [$inst getName] [[$inst getMaster] getName] $function $label $domain $region \
    [format %.3f [um $x]] [format %.3f [um $y]] [$inst getOrient] [join [lsort $pins] ,]] \t]
}
close $list_file

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set cmd_groups 0
foreach entry $listed {
  if {[lindex $entry 3] eq "cmd_clk"} {
    incr cmd_groups
  }
}
puts [format "spares: %d groups at %.1f um pitch, %d instances, %.2f um2, %.2f%% of %.1f um2 of cells" \
  [llength $groups] $spare_pitch [llength $listed] $area [expr {100 * $area / $cell_area}] $cell_area]
puts "spares: [dict size $functions] functions: $functions"
puts "spares: $cmd_groups groups with a cmd_clk flop"
foreach region {"south-west corner" "west arm" "south arm"} {
  puts "spares: $region [llength [lsearch -all -index 4 $listed $region]] instances"
}

write_db $build/spares.odb
write_def $build/spares.def
