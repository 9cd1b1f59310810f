# ----------------------------------------------------------------------
# port_slacks.tcl : worst setup and hold slack of every port
# ----------------------------------------------------------------------

# Libraries for one corner alone: the slow list of the settings with its
# corner swapped. The SRAMs have one view, which serves every corner.
proc corner_liberty_files {corner} {
  set names {ss _SS_ tt _TT_ ff _FF_}
  if {![dict exists $names $corner]} {
    error "unknown corner '$corner', wanted ss, tt or ff"
  }
  lmap file $::liberty_files {string map [list _SS_ [dict get $names $corner]] $file}
}

# One line a signal port, the late slack first and the early one second,
# in ps. A port that no constrained path passes keeps INF. A clock source
# is listed as a clock, because its slack covers the paths inside.
proc write_port_slacks {file_name} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set handle [open $file_name w]
  puts $handle "port,direction,setup_ps,hold_ps"
  set ports {}
  foreach port [get_ports *] {
    lappend ports [list [get_full_name $port] $port]
  }
  set count 0
  foreach entry [lsort -index 0 $ports] {
    lassign $entry name port
    if {$name in {VDD VSS}} {
      continue
    }
    set direction [expr {$name in $sources ? "clock" : [get_property $port direction]}]
    set line [list $name $direction \
                [get_property $port slack_max] [get_property $port slack_min]]
    puts $handle [join $line ,]
    incr count
  }
  close $handle
  puts "port slacks: $count ports in $file_name"
}
