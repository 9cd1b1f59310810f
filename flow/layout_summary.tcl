# ----------------------------------------------------------------------
# layout_summary.tcl : placed design as JSON for the floorplan check
# ----------------------------------------------------------------------

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_box {rect dbu} {
  return [format {[%.4f, %.4f, %.4f, %.4f]} \
    [expr {double([$rect xMin]) / $dbu}] [expr {double([$rect yMin]) / $dbu}] \
    [expr {double([$rect xMax]) / $dbu}] [expr {double([$rect yMax]) / $dbu}]]
}

# The cell or port that drives a net, looking through the buffers and
# inverters that repair puts into a scan chain.
proc chain_source {net} {
  set source ""
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port:[$bterm getName]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $source
    }
    set source [$driver getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return $source
    }
    set net [[$driver findITerm A] getNet]
  }
  return $source
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $summary_file w]
puts $out "\{"
puts $out "  \"design\": [json_string [$block getName]],"

# ----------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------

set points {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  lappend points [format {[%.4f, %.4f]} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $out "  \"die\": \[[join $points {, }]\],"

set points {}
foreach point [[$block getCoreAreaPolygon] getPoints] {
  lassign $point x y
  lappend points [format {[%.4f, %.4f]} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $out "  \"core\": \[[join $points {, }]\],"

set points {}
foreach point [[$block getCoreAreaPolygon] getPoints] {
  lassign $point x y
  lappend points [format {[%.4f, %.4f]} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $out "  \"core\": \[[join $points {, }]\],"

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts $out [format {  "row_area": %.3f,} $row_area]

set property [odb::dbDoubleProperty_find $block netlist_cell_area]
puts $out [format {  "netlist_cell_area": %s,} [expr {$property eq "NULL" ? "null" : [$property getValue]}]]

# ----------------------------------------------------------------------
# Macros, blockages and cells
# ----------------------------------------------------------------------

set macros {}
set cells {}
set taps {}
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend macros [format {{"name": %s, "master": %s, "orient": %s, "status": %s, "box": %s}} \
      [json_string [$inst getName]] [json_string [$master getName]] [json_string [$inst getOrient]] \
      [json_string [$inst getPlacementStatus]] [json_box $box $dbu]]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP" || [string match TAPCELL* [$master getName]]} {
    lappend taps [json_box $box $dbu]
    set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  lappend cells [format {[%s, %s, %s]} [json_string [$master getName]] \
    [json_string [$inst getPlacementStatus]] [json_box $box $dbu]]
}
puts $out "  \"macros\": \[\n    [join $macros ",\n    "]\n  \],"
puts $out "  \"taps\": \[[join $taps {, }]\],"
puts $out [format {  "tap_area": %.3f,} $tap_area]

set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [format {{"soft": %s, "box": %s}} \
    [expr {[$blockage isSoft] ? "true" : "false"}] [json_box [[$blockage getBBox] getBox] $dbu]]
}
puts $out "  \"blockages\": \[[join $blockages {, }]\],"
puts $out "  \"cells\": \[\n    [join $cells ",\n    "]\n  \],"

# ----------------------------------------------------------------------
# Pins and wires by layer
# ----------------------------------------------------------------------

set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend pins [format {{"name": %s, "direction": %s, "layer": %s, "box": %s}} \
        [json_string [$bterm getName]] [json_string [$bterm getIoType]] \
        [json_string [[$shape getTechLayer] getName]] [json_box $shape $dbu]]
    }
  }
}
puts $out "  \"pins\": \[\n    [join $pins ",\n    "]\n  \],"

# Signal wires are read with the wire decoder, whose layer after a via is
# the layer the path goes on with.
set supply_layers {}
set signal_layers_used {}
set decoder [odb::dbWireDecoder]
set wire_opcodes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          dict set supply_layers [[$shape getTechLayer] getName] 1
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $wire_opcodes} {
      dict set signal_layers_used [[$decoder getLayer] getName] 1
    }
  }
}
puts $out "  \"supply_layers\": \[[join [lmap layer [dict keys $supply_layers] {json_string $layer}] {, }]\],"
puts $out "  \"signal_wire_layers\": \[[join [lmap layer [dict keys $signal_layers_used] {json_string $layer}] {, }]\],"

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

set clock_of {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clock_of [get_full_name [get_cells -of_objects $pin]] [get_name $clock]
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set clock [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : ""}]
  set si_net [[$inst findITerm SI] getNet]
  set se_net [[$inst findITerm SE] getNet]
  set si_source [chain_source $si_net]
  lappend flops [format {[%s, %s, %s, %s, %s]} [json_string $name] [json_string $clock] \
    [json_string [expr {$si_net eq "NULL" ? "" : [$si_net getName]}]] [json_string $si_source] \
    [json_string [expr {$se_net eq "NULL" ? "" : [$se_net getName]}]]]
}
puts $out "  \"scan_flops\": \[\n    [join $flops ",\n    "]\n  \],"

set scan_outputs {}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    set source [chain_source [$bterm getNet]]
    lappend scan_outputs [format {[%s, %s]} [json_string [$bterm getName]] [json_string $source]]
  }
}
puts $out "  \"scan_outputs\": \[[join $scan_outputs {, }]\]"
puts $out "\}"
close $out
puts "summary: $summary_file"
