# ----------------------------------------------------------------------
# libraries.tcl : timing libraries, parasitics and barred cells
# ----------------------------------------------------------------------

# Stages after the tree set both_corners, so that hold is timed at FF as
# well as SS. The earlier stages read the slow corner alone.
if {[info exists both_corners] && $both_corners} {
  define_corners $slow_corner $fast_corner
  foreach liberty $liberty_files {
    read_liberty -corner $slow_corner $liberty
  }
  foreach liberty $fast_liberty_files {
    read_liberty -corner $fast_corner $liberty
  }
} else {
  foreach liberty $liberty_files {
    read_liberty $liberty
  }
}
source $rc_script
set_dont_use $dont_use_cells

# The approved cell list bars cells by name, one a line, so that no repair
# brings in a banned cell.
if {[info exists ::env(DONT_USE)] && $::env(DONT_USE) ne ""} {
  set handle [open $::env(DONT_USE)]
  set_dont_use [read -nonewline $handle]
  close $handle
}
