# ----------------------------------------------------------------------
# scan_routed.tcl : routed scan chains and the wire of their links
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] database.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
set build $::env(BUILD)
set stage eco
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}

read_db $build/$stage.odb
source [file join [file dirname [info script]] libraries.tcl]
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Summary for the chain check
# ----------------------------------------------------------------------

set summary_file $::env(SUMMARY)
source [file join [file dirname [info script]] layout_summary.tcl]

# ----------------------------------------------------------------------
# Link wire and cells
# ----------------------------------------------------------------------

# A link's wire is that of the net on its SI pin, as routed. Where no cell
# stands in the link, that net is the output of the flop before and holds
# the flop's logic loads and their wire too, which are counted apart. The
# cells of a link are the buffers and delay cells between the flop before,
# or the buffer of scan_in, and the SI pin, most of them from hold repair.
proc wire_um {net} {
  global dbu
  set wire [$net getWire]
  expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}
}

set chains [scan_order::read_chains $block [scan_order::chain_clocks $::env(CHAINS)]]
set link_cells {}
foreach chain $chains {
  foreach inst [lindex $chain 1] {
    set net [[$inst findITerm SI] getNet]
    set cells {}
    while {[set driver [driver_of $net]] ne "" && ![scan_order::is_flop [$driver getInst]]} {
      set master [[[$driver getInst] getMaster] getName]
      set input [[[$driver getInst] findITerm A] getNet]
      if {![regexp $scan_order::cell_kinds $master] || [llength [$input getBTerms]]} {
        break
      }
      lappend cells $master
      dict set link_cells [[$driver getInst] getName] 1
      set net $input
    }
    set cells_of([$inst getName]) $cells
  }
}

set handle [open $::env(LINKS) w]
puts $handle [format "%5s %-8s %5s %9s %10s %7s %10s %7s %7s %7s" chain clock flops "same leaf" "SI wire um" \
  shared "wire um" cells "of HB" links]
set totals {0 0 0.0 0 0.0 0 0 0}
set unrouted 0
set index 0
foreach chain $chains {
  lassign $chain clock flops
  set figures [list [llength $flops] [scan_order::same_leaf_links $flops] 0.0 0 0.0 0 0 0]
  foreach inst $flops {
    set net [[$inst findITerm SI] getNet]
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
    set shared 0
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal] || [dict exists $link_cells [$load getName]]
          || ([scan_order::is_flop $load] && [[$iterm getMTerm] getName] eq "SI")} {
        continue
      }
      set shared 1
    }
    set cells $cells_of([$inst getName])
    set link [list 0 0 [wire_um $net] $shared [expr {$shared ? [wire_um $net] : 0.0}] [llength $cells] \
      [llength [lsearch -all $cells HB*]] [expr {[llength $cells] > 0}]]
    set figures [lmap total $figures figure $link {expr {$total + $figure}}]
  }
  set totals [lmap total $totals figure $figures {expr {$total + $figure}}]
  puts $handle [format "%5d %-8s %5d %9d %10.1f %7d %10.1f %7d %7d %7d" $index $clock {*}$figures]
  incr index
}
puts $handle [format "%5s %-8s %5d %9d %10.1f %7d %10.1f %7d %7d %7d" all "" {*}$totals]

set design_wire 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set design_wire [expr {$design_wire + [wire_um $net]}]
  }
}
puts $handle [format "%.0f um of signal wire in the block, %d SI nets without wires" $design_wire $unrouted]
close $handle

set handle [open $::env(LINKS)]
puts [read $handle]
close $handle
