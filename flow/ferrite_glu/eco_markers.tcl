# Routing markers left by an ECO round's route
# The route writes its database before it stops on markers. Here every net
# that the router's report names loses its wires, gets new guides from the
# incremental global route and is routed again on that database, which is
# then written anew. Markers left after this route stop the round.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_OUT_ODB)
source $::env(COMMON_FLOW)/route_layers.tcl
set block [ord::get_db_block]

# Net names from the report's source lines
set handle [open $::env(ECO_OUT)/route_drc.rpt]
set report [read $handle]
close $handle
set nets [dict create]
foreach line [split $report "\n"] {
  if {![regexp {^\s*srcs:} $line]} continue
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    dict set nets $name 1
  }
}
if {[dict size $nets] == 0} {
  error "eco_markers: the router's report names no net"
}

remove_fillers
global_route -start_incremental
dict for {name unused} $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "eco_markers: no net $name in the database"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    error "eco_markers: a marker on the supply net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco_markers: $name routed again"
}
global_route -end_incremental

# Detailed route, fill and the routed database
source $::env(COMMON_FLOW)/eco_route_finish.tcl
