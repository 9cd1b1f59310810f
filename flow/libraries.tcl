# ----------------------------------------------------------------------
# libraries.tcl : timing libraries, parasitics and barred cells
# ----------------------------------------------------------------------

foreach liberty $liberty_files {
  read_liberty $liberty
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
