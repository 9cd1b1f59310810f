# ----------------------------------------------------------------------
# metal_eco.tcl : metal-only change on a released routed block
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set start   $::env(ECO_START)
set out     $::env(ECO_LAYOUT)
set changes $::env(ECO_TCL)

read_db $start/final.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------
# Change commands
# ----------------------------------------------------------------------

set touched {}
set added_nets {}

proc touch {net} {
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    dict set ::touched [$net getName] $net
  }
}

proc eco_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the start"
  }
  return $inst
}

# A spare taken for logic is no longer kept from repair.
proc eco_use {name master} {
  set inst [eco_instance $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "$name is [[$inst getMaster] getName], not $master"
  }
  $inst setDoNotTouch 0
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists in the start"
  }
  set net [odb::dbNet_create $::block $name]
  lappend ::added_nets $name
  touch $net
}

proc eco_disconnect {name pin} {
  set iterm [[eco_instance $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  touch [$iterm getNet]
  $iterm disconnect
  return $iterm
}

proc eco_connect {name pin net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    error "$net_name is a supply net"
  }
  set iterm [eco_disconnect $name $pin]
  $iterm connect $net
  touch $net
}

# ----------------------------------------------------------------------
# Reroute of the touched nets
# ----------------------------------------------------------------------

# The router moves untouched neighbours and clock trunks whatever their
# wire type. In the held route this session only writes the changed
# layout without the touched nets' wires, and a scratch session routes
# them with every other net's wiring held as special wiring.
set held [expr {$::env(ECO_ROUTE) eq "held"}]
if {!$held} {
  global_route -start_incremental
}
source $changes

# Touched nets lose their wires
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "metal ECO: [dict size $touched] nets touched, [llength $added_nets] new"

# DEF carries no dont_touch, so the cells and nets that keep it are listed
# for the database that is read back from DEF.
set handle [open $out/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $handle [list instance [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $handle [list net [$net getName]]
  }
}
close $handle

if {$held} {
  write_def $out/patched.def
} else {
  global_route -end_incremental
  set route_name incremental
  source [file join [file dirname [info script]] metal_eco_route.tcl]
  write_def $out/incremental.def
}
