# ----------------------------------------------------------------------
# views.tcl : hand-off views from the final database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] port_slacks.tcl]
set build $::env(BUILD)
set views $::env(VIEWS)
set work  $::env(VIEWS_WORK)
set step  $::env(VIEWS_STEP)
set header $::env(VIEWS_HEADER)
if {$step ni {extract model sdc}} {
  error "unknown VIEWS_STEP '$step', wanted extract, model or sdc"
}

file mkdir $views $work
read_db $build/final.odb
set block [ord::get_db_block]
set units [$block getDefUnits]

proc microns {value} {
  format %.3f [expr {double($value) / $::units}]
}

# Rewrites the first line that matches pattern, and drops the lines that
# match drop, so that a view carries the project's header alone.
proc edit_lines {file_name pattern replacement drop} {
  set handle [open $file_name]
  set lines [split [read -nonewline $handle] \n]
  close $handle
  set edited {}
  set done 0
  foreach line $lines {
    if {!$done && [regexp $pattern $line]} {
      lappend edited $replacement
      set done 1
    } elseif {$drop eq "" || ![regexp $drop $line]} {
      lappend edited $line
    }
  }
  if {!$done} {
    error "$file_name has no line that matches '$pattern'"
  }
  set handle [open $file_name w]
  puts $handle [join $edited \n]
  close $handle
}

# Port names with bus bits joined into ranges, as in req0_data[0:95]
proc bus_ranges {names} {
  set buses {}
  set plain {}
  foreach name $names {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
    } else {
      lappend plain $name
    }
  }
  dict for {base bits} $buses {
    set bits [lsort -integer $bits]
    set first [lindex $bits 0]
    set last $first
    foreach bit [lrange $bits 1 end] {
      if {$bit != $last + 1} {
        lappend plain [expr {$first == $last ? "$base\[$first\]" : "$base\[$first:$last\]"}]
        set first $bit
      }
      set last $bit
    }
    lappend plain [expr {$first == $last ? "$base\[$first\]" : "$base\[$first:$last\]"}]
  }
  join [lsort -dictionary $plain] ", "
}

# Timing on the final wires at one corner, with that corner's libraries
# alone. The parasitics come first, because the mode SDCs measure the
# clock arrivals for their port budgets.
proc time_corner {corner sdc} {
  foreach liberty [corner_liberty_files $corner] {
    read_liberty $liberty
  }
  read_spef $::work/seim_asr.spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Netlist, parasitics and pins
# ----------------------------------------------------------------------

if {$step eq "extract"} {
  # Taps, endcaps and fill carry no logic and have no timing view.
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
      dict set physical [$master getName] 1
    }
  }
  write_verilog -remove_cells [dict keys $physical] $views/seim_asr.v

  # Resistance of each cut (ohms), as the sign-off extraction sets it
  #                 layer  ohms
  set cut_resistance {
                    V0     0.0
                    V1     17.2
                    V2     17.2
                    V3     17.2
                    V4     11.8
                    V5     11.8
                    V6     8.2
                    V7     8.2
                    V8     6.3
                    V9     6.3
  }
  set tech [ord::get_db_tech]
  dict for {layer ohms} $cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules -context_depth $rcx_context_depth
  write_spef $work/seim_asr.spef

  # Every pin shape, for the abstract
  set handle [open $work/pins.csv w]
  puts $handle "pin,direction,use,layer,x0,y0,x1,y1"
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $handle [join [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
          [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] \
          [microns [$box xMax]] [microns [$box yMax]]] ,]
      }
    }
  }
  close $handle

  # ----------------------------------------------------------------------
  # Notch pin order
  # ----------------------------------------------------------------------

  # The notch's inner corner is taken from the floorplan's figures and
  # must agree with the database's bounding box.
  set handle [open $build/outline.json]
  set outline [read $handle]
  close $handle
  foreach key {width height notch_x notch_y} {
    if {![regexp "\"$key\": (\[0-9.\]+)" $outline -> value]} {
      error "outline.json has no $key"
    }
    set figure($key) $value
  }
  set die [$block getDieArea]
  if {abs([microns [$die xMax]] - $figure(width)) > 0.001
      || abs([microns [$die yMax]] - $figure(height)) > 0.001} {
    error "outline.json gives $figure(width) x $figure(height) um, the database [microns [$die xMax]] x [microns [$die yMax]] um"
  }
  set corner_x [expr {round($figure(notch_x) * $units)}]
  set corner_y [expr {round($figure(notch_y) * $units)}]

  # A notch pin stops short of its edge by the inset, so it is found
  # within the inset and half a track of the edge.
  set reach [expr {round(($notch_pin_inset + 0.05) * $units)}]
  set found {notch_west {} notch_south {}}
  set missing {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(cmd|cpl)_} $name]} {
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMax] <= $corner_x && [$box xMax] >= $corner_x - $reach && [$box yMin] >= $corner_y} {
      dict lappend found notch_west [list [expr {[$box yMin] + [$box yMax]}] $name \
        [$bterm getIoType] $layer [expr {([$box yMin] + [$box yMax]) / 2.0 - $corner_y}] [$box getDY]]
    } elseif {[$box yMax] <= $corner_y && [$box yMax] >= $corner_y - $reach && [$box xMin] >= $corner_x} {
      dict lappend found notch_south [list [expr {[$box xMin] + [$box xMax]}] $name \
        [$bterm getIoType] $layer [expr {([$box xMin] + [$box xMax]) / 2.0 - $corner_x}] [$box getDX]]
    } else {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] command or completion pins off the notch edges: [lrange $missing 0 5]"
  }

  # Each edge counts outwards from the inner corner: the west-facing edge
  # upwards and the south-facing edge eastwards.
  set handle [open $views/notch_pin_order.csv w]
  puts $handle "# $header"
  puts $handle "edge,order,pin,direction,layer,offset_um,width_um"
  dict for {edge pins} $found {
    set order 0
    foreach pin [lsort -integer -index 0 $pins] {
      lassign $pin -> name direction layer offset width
      puts $handle [join [list $edge $order $name [string tolower $direction] $layer \
        [microns $offset] [microns $width]] ,]
      incr order
    }
  }
  close $handle
  puts "notch pins: [llength [dict get $found notch_west]] west-facing, [llength [dict get $found notch_south]] south-facing"
}

# ----------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------

if {$step eq "model"} {
  set corner $::env(CORNER)
  time_corner $corner $::env(VIEWS_SDC)

  # Timer settings that keep the model to flat timing depend on the timer,
  # so they come from the make include.
  if {[info exists ::env(MODEL_TIMER_SETTINGS)] && $::env(MODEL_TIMER_SETTINGS) ne ""} {
    uplevel #0 $::env(MODEL_TIMER_SETTINGS)
    puts "timer settings: $::env(MODEL_TIMER_SETTINGS)"
  }
  report_worst_slack -max
  report_worst_slack -min

  set model $views/seim_asr_$corner.lib
  write_timing_model -library_name seim_asr_$corner -cell_name seim_asr $model

  # Ports whose paths reach an SRAM: an input whose fan-out ends on an
  # SRAM pin, or an output whose fan-in starts at one. The SRAMs have
  # typical views alone, so these arcs are estimates at SS and FF.
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
      dict set srams [$inst getName] 1
    }
  }
  set touching {}
  foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {$name in {VDD VSS core_clk cmd_clk}} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
      if {[dict exists $srams [get_full_name $cell]]} {
        lappend touching $name
        break
      }
    }
  }
  set handle [open $work/sram_ports_$corner.txt w]
  puts $handle [join [lsort -dictionary $touching] \n]
  close $handle
  puts "ports on SRAM paths: [llength $touching]"

  if {[llength $touching]} {
    set note "The arcs of [bus_ranges $touching] pass an SRAM, whose typical view\
              serves every corner, so they are estimates at this corner."
  } else {
    set note "No port's setup, hold or clock-to-output arc passes an SRAM. The\
              clock pins' minimum period covers the internal paths, and those\
              through an SRAM use its typical view at every corner."
  }
  append note " The setup and hold arcs include the block's derates. The\
               clock-to-output and combinational arcs do not, so the top derates\
               them like any cell. Each output has two clock-to-output groups, the\
               early one marked by sdf_cond."
  edit_lines $model {^/\* generated-by:} "/* $header */" {^\s*/\* Early times}
  edit_lines $model {^\s*comment : ""} "  comment : \"$note\";" ""
}

# ----------------------------------------------------------------------
# Mode SDC with plain numbers at one corner
# ----------------------------------------------------------------------

if {$step eq "sdc"} {
  set mode   $::env(MODE)
  set corner $::env(CORNER)
  time_corner $corner constraints/seim_asr_$mode.sdc
  write_port_slacks $work/${mode}_source_$corner.csv
  set sdc $views/seim_asr_${mode}_$corner.sdc
  write_sdc $sdc
  edit_lines $sdc {^# generated-by:} "# $header" {^# libraries:}
}
