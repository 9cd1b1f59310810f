# ----------------------------------------------------------------------
# path_budget.tcl : period budget of the planned path classes
# ----------------------------------------------------------------------

# Times the final layout in mode func at SS on a given SPEF, as sign-off
# does, and splits the worst path of each class into the parts of
# the period budget: the launch (clock-to-output of the register or SRAM,
# or the port's budget), cell delays, wire delays, the capture register's
# setup, the uncertainty and the clock's offset between launch and capture.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] database.tcl]
set build $::env(BUILD)
set table_file $::env(TABLE)

read_db $build/final.odb
set both_corners 0
source [file join [file dirname [info script]] libraries.tcl]
read_constraints [list read_spef $::env(SPEF)]

#           class                                       options of find_timing_paths
set classes {
            {lane_output_word    {-from u_lane*.queued_q* -to u_lane*.out_word_q*}}
            {response_ready      {-from rsp*_ready -to u_lane*.win_*}}
            {fill_gate_enable    {-from fil_valid -to u_fill_link.u_fill_gate.u_icg/ENA}}
            {output_gate_enable  {-from rsp*_ready -to u_lane*.u_out_gate.u_icg/ENA}}
            {request_gate_enable {-from req*_valid -to u_lane*.u_rq_gate.u_icg/ENA}}
            {context_read        {-from u_lane*.u_ctx.u_ram/clk -to u_lane*.win_set_q*}}
            {way_write_enable    {-from u_bank*.is_rec_q* -to u_bank*.u_way*.u_ram/we_in}}
            {reset_gate          {-from core_rst_n -to {fil_credit fet_valid}}}
            {command_stop        {-from u_cmd_unit.stop* -to req*_ready}}
}

# The launch is a register's or SRAM's clock arrival, or a port's delay
# from the reference register. The path's first point is the output of
# the register or SRAM, or the port itself.
proc path_parts {path} {
  set cells 0.0
  set wires 0.0
  set points [get_property $path points]
  set first [get_property [lindex $points 0] pin]
  set start [get_property [lindex $points 0] arrival]
  set launch $start
  set output 0.0
  if {![get_property $first is_port]} {
    set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $first] -filter "is_clock"]
    if {[llength $clock_pins]} {
      set launch [get_property [lindex $clock_pins 0] arrival_max_rise]
      set output [expr {$start - $launch}]
    }
  }
  set previous $start
  foreach point [lrange $points 1 end] {
    set arrival [get_property $point arrival]
    if {[get_property [get_property $point pin] direction] eq "input"} {
      set wires [expr {$wires + $arrival - $previous}]
    } else {
      set cells [expr {$cells + $arrival - $previous}]
    }
    set previous $arrival
  }
  list $launch $output $cells $wires
}

set period [expr {$core_period_ps}]
set handle [open $table_file w]
puts $handle "# mode func at SS, [file tail $::env(SPEF)], period $period ps; times in ps"
puts $handle [format "%-20s %7s %7s %7s %7s %7s %7s %7s  %s" class slack launch output cells wires capture \
  setup endpoint]
foreach entry $classes {
  lassign $entry name options
  if {[catch {find_timing_paths -path_delay max -group_path_count 1 {*}$options} paths] || ![llength $paths]} {
    error "path_budget.tcl: no path of class $name ($options)"
  }
  set path [lindex $paths 0]
  lassign [path_parts $path] launch output cells wires
  set clock_pin [get_property $path endpoint_clock_pin]
  set capture [expr {$clock_pin eq "" ? 0.0 : [get_property $clock_pin arrival_min_rise]}]
  # Setup, uncertainty and pessimism removal in one, from the required time
  set setup [expr {$capture + $period - [get_property $path required]}]
  puts $handle [format "%-20s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %s" $name [get_property $path slack] \
    $launch $output $cells $wires $capture $setup [get_full_name [get_property $path endpoint]]]
}
close $handle
