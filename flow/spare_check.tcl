# ----------------------------------------------------------------------
# spare_check.tcl : spare cells as a database holds them
# ----------------------------------------------------------------------

set build $::env(BUILD)
set database $build/$::env(STAGE).odb
if {![file exists $database]} {
  puts "FAIL $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set found [open $::env(FOUND) w]
set status [open $::env(STATUS) w]
puts $found [join {instance master function group domain region x_um y_um orient pins} \t]
puts $status [join {instance placement dont_touch} \t]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]"
  }
  lassign [$inst getLocation] x y
  regexp {^spare_(g[0-9]+)_} $name -> group
  puts $found [join [list $name [[$inst getMaster] getName] "" $group "" "" \
    [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
    [$inst getOrient] [join [lsort $pins] ,]] \t]
  puts $status [join [list $name [$inst getPlacementStatus] [$inst isDoNotTouch]] \t]
}
close $found
close $status
