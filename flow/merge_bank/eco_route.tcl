# ECO edits into the routed partition, and a detailed route of the nets they touch

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(COMMON_FLOW)/route_layers.tcl
set block [ord::get_db_block]
set out $::env(ECO_OUT)

# Edits
# The global router must be listening before the first edit, or it
# crashes (addDirtyNet on a router that holds no routes).
remove_fillers
global_route -start_incremental
source $::env(BANK_FLOW)/eco_edits.tcl
foreach file $::env(ECO_EDITS) {
  source $out/$file
}

# Legalize the new and resized cells alone
set placed [lmap name $::eco_placed {sta::sta_to_db_inst [eco_lookup cells $name]}]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $placed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires of the touched nets
# A net whose pins moved or changed loses its wires, and the incremental
# global route gives it new guides. Every other net keeps its wires and
# guides. Clearing their guides as well left the detailed router 5,624
# markers after its first pass, where it could not move the old wires.
set touched [lmap name $::eco_touched {sta::sta_to_db_net [eco_lookup nets $name]}]
# Nets of the pins where an earlier attempt stopped with DRT-1231
# The names are read from the file, since a flop's name holds a dollar
# sign that make expands on a command line: passed there, the clean build's
# second attempt read g_store[6].word[30]$_DFF_P_ as ending in /usr/bin/flock.
set handle [open $::env(ECO_OUT)/reroute.txt]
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
  if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL"} {
    error "eco_route: no pin $pin_name"
  }
  lappend touched [[$inst findITerm $term_name] getNet]
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco_route: [llength $::eco_placed] cells placed, [llength $touched] nets to route"

# Trunk nets off the trunk layers
# The detailed router leaves pieces of some trunk nets on M2 to M4 where M6
# is crowded by the supply straps, and the route here moves clock nets that
# no edit touched. Each trunk net with wire off the trunk layers, away from
# its pins, loses its wires and is routed again on lifted guides.
source $::env(COMMON_FLOW)/trunk_guides.tcl

proc off_trunk_wire {net trunk_names reach} {
  set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia] || [lsearch -exact $trunk_names [[$piece cget -layer] getName]] >= 0} continue
      set near 0
      foreach pin $pins {
        if {[$shape xMin] >= [$pin xMin] - $reach && [$shape xMax] <= [$pin xMax] + $reach
            && [$shape yMin] >= [$pin yMin] - $reach && [$shape yMax] <= [$pin yMax] + $reach} {
          set near 1
          break
        }
      }
      if {!$near} {
        return 1
      }
    }
  }
  return 0
}

set reach [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set rerouted 0
foreach net [$block getNets] {
  if {![is_trunk_net $net] || [$net getWire] eq "NULL"} continue
  if {[off_trunk_wire $net $::env(CLOCK_TRUNK_LAYERS) $reach]} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco_route: $rerouted trunk nets with wire off the trunk layers to route again"

# Detailed route, fill and the routed database
source $::env(COMMON_FLOW)/eco_route_finish.tcl
