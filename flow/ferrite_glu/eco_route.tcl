# ECO edits into the routed top, and a detailed route of the nets they touch

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN_ODB)
source $::env(COMMON_FLOW)/route_layers.tcl
set block [ord::get_db_block]
set out $::env(ECO_OUT)

proc db_net {name} {
  set net [sta::sta_to_db_net [eco_lookup nets $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "eco_route: no net $name in the database"
  }
  return $net
}

# Edits
# The incremental global route starts before the first edit, since the
# router crashes on a net made dirty while it holds no routes.
remove_fillers
global_route -start_incremental
source $::env(BANK_FLOW)/eco_edits.tcl
source [file dirname [file normalize [info script]]]/eco_edits_top.tcl
foreach file $::env(ECO_EDITS) {
  source $out/$file
}

# Legalize the new and resized cells alone
set moving [dict create]
foreach name $::eco_placed {
  dict set moving [[sta::sta_to_db_inst [eco_lookup cells $name]] getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $moving [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires of the touched nets
# Only a net whose pins changed or moved loses its wires and gets new guides
# from the incremental global route. Every other net, the clock tree's
# among them, keeps its wires and guides.
set touched [dict create]
foreach name $::eco_touched {
  set net [db_net $name]
  dict set touched [$net getName] $net
}

# Nets of the pins where an earlier attempt stopped with DRT-1231
# The names are read from the file, since a flop's name holds a dollar sign
# that make would expand on a command line.
set handle [open $out/reroute.txt]
set reroute_pins [split [string trim [read $handle]]]
close $handle
foreach pin_name $reroute_pins {
  if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
    error "eco_route: no pin $pin_name"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL" || [[$inst findITerm $term_name] getNet] eq "NULL"} {
    error "eco_route: no pin $pin_name"
  }
  set net [[$inst findITerm $term_name] getNet]
  if {[$net getSigType] eq "CLOCK"} {
    puts "eco_route: clock net [$net getName] routed again for $pin_name"
  }
  dict set touched [$net getName] $net
}

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco_route: [dict size $moving] cells placed, [dict size $touched] nets to route"
source [file dirname [file normalize [info script]]]/eco_guides.tcl
eco_guides $touched $::eco_lifted

# Detailed route, fill and the routed database
source $::env(COMMON_FLOW)/eco_route_finish.tcl
