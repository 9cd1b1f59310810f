# ----------------------------------------------------------------------
# database.tcl : database queries shared by the stages
# ----------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Constraints after the tree, read in the order of sign-off: parasitics,
# then the SDC with the tree marked built, then the parasitics again. The
# port budgets take their reference register from the clock arrivals at
# the time of the read, and a load that the SDC sets reaches the timer only
# once the parasitics are annotated anew. The annotation is a command run
# at global level.
proc read_constraints {annotate} {
  uplevel #0 $annotate
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  uplevel #0 $annotate
  set ::constraints_read 1
}

# Repair settings of the grade, which the make include gives in
# REPAIR_SETTINGS. Without them the repair keeps its defaults.
proc apply_repair_settings {} {
  if {[info exists ::env(REPAIR_SETTINGS)] && $::env(REPAIR_SETTINGS) ne ""} {
    set_opt_config {*}$::env(REPAIR_SETTINGS)
  }
}

# One extraction for both corners
proc read_corner_spef {file} {
  foreach corner [list $::slow_corner $::fast_corner] {
    read_spef -corner $corner $file
  }
}

# Mean late arrival of the rising clock edge at the registers of a clock,
# the measure that the clock table reports. With both corners loaded it is
# that of the slow corner.
proc register_mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  expr {$count ? $total / $count : 0.0}
}

# Pads each SRAM clock branch with buffers between its SRAM buffer and its
# pin, as many as bring the pin's late arrival nearest the register mean
# less the lead, or takes out pads of an earlier stage where the branch is
# late. The pads of a stage take its name. Only the short nets at the pin
# lose their parasitics, and a net that takes over the pin loses its wires.
proc pad_sram_clocks {stage clock_pin buffer_master lead pad_delay limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set target {}
  foreach clock [all_clocks] {
    dict set target [get_name $clock] [expr {[register_mean_arrival $clock] - $lead}]
  }
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams $inst
    }
  }
  puts [format "%-42s %8s %8s %5s" SRAM arrival target pads]
  foreach inst $srams {
    set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$clock_pin]
    set arrival [get_property $pin arrival_max_rise]
    set goal [dict get $target [get_name [lindex [get_property $pin clocks] 0]]]
    set pads [expr {int(floor(($goal - $arrival) / $pad_delay + 0.5))}]
    set pads [expr {max(-$limit, min($pads, $limit))}]
    set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    set clock_iterm [$inst findITerm $clock_pin]

    set changed 0
    while {$pads < 0 && $changed > $pads} {
      set net [$clock_iterm getNet]
      set driver [driver_of $net]
      if {$driver eq "" || ![string match sram_clkpad_* [[$driver getInst] getName]]} {
        break
      }
      set pad [$driver getInst]
      set input_net [[$pad findITerm A] getNet]
      $clock_iterm disconnect
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $net
      $clock_iterm connect $input_net
      if {[$input_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$input_net getWire]
      }
      incr changed -1
    }

    if {$pads > 0} {
      set net [$clock_iterm getNet]
      lassign [[$block findInst sram_clkbuf_$name] getLocation] x y
      $clock_iterm disconnect
      for {set index 1} {$index <= $pads} {incr index} {
        set pad [odb::dbInst_create $block $master sram_clkpad_${stage}${index}_$name]
        set pad_net [odb::dbNet_create $block sram_clkpad_net_${stage}${index}_$name]
        $pad_net setSigType CLOCK
        [$pad findITerm A] connect $net
        [$pad findITerm Y] connect $pad_net
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        set net $pad_net
      }
      $clock_iterm connect $net
      set changed $pads
    }
    puts [format "%-42s %8.1f %8.1f %+5d" [$inst getName] $arrival $goal $changed]
  }
}
