# Top ECO edits that move a register, turn a repeater chain round, or split a clock leaf

proc eco_db_net {name} {
  set net [sta::sta_to_db_net [eco_lookup nets $name]]
  if {$net eq "NULL"} {
    error "eco: no database net named $name"
  }
  return $net
}

proc eco_pin_xy {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A pin onto another net
proc reconnect {pin_name net_name} {
  set pin [eco_lookup pins $pin_name]
  eco_touch [get_nets -quiet -of_objects $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set net [eco_db_net $net_name]
  $iterm disconnect
  $iterm connect $net
  eco_touch [get_nets -of_objects $pin]
}

# A cell to a new place, legalized later with the other new cells
proc move_cell {name x y} {
  set cell [eco_lookup cells $name]
  foreach pin [get_pins -of_objects $cell] {
    eco_touch [get_nets -quiet -of_objects $pin]
  }
  set inst [sta::sta_to_db_inst $cell]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::eco_placed [get_full_name $cell]
}

# A register to a new place, clocked from a leaf there
proc move_register {name x y clock_net} {
  set cell [eco_lookup cells $name]
  set clock [[sta::sta_to_db_inst $cell] findITerm CLK]
  eco_touch [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]]
  $clock disconnect
  $clock connect [eco_db_net $clock_net]
  move_cell $name $x $y
}

# Repeaters spread evenly between a net's driver and one of its loads
proc repeat_wire {pin_name master count} {
  set load [eco_lookup pins $pin_name]
  eco_touch [get_nets -of_objects $load]
  set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction==output"]
  lassign [eco_pin_xy $driver] x0 y0
  lassign [eco_pin_xy $load] x1 y1
  for {set step 1} {$step <= $count} {incr step} {
    set share [expr {double($step) / ($count + 1)}]
    insert_buffer -buffer_cell $master -load_pins $load -buffer_name eco_repeat -net_name eco_repeat_net \
      -location [list [expr {$x1 + ($x0 - $x1) * $share}] [expr {$y1 + ($y0 - $y1) * $share}]]
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $load] -filter "direction==output"]]
    eco_touch [get_nets -of_objects $load]
    lappend ::eco_placed [get_full_name $buffer]
    set load [get_pins -of_objects $buffer -filter "direction==input"]
  }
  eco_touch [get_nets -of_objects $load]
}

# A second buffer on a clock leaf, beside the sinks that it takes over
# The new buffer hangs on the leaf net itself, so the nets above the leaf
# buffers keep their wires.
proc leaf_buffer {net_name master x y pins} {
  set loads [lmap name $pins {eco_lookup pins $name}]
  eco_touch [eco_lookup nets $net_name]
  insert_buffer -buffer_cell $master -load_pins $loads -buffer_name eco_leaf -net_name eco_leaf_net -location [list $x $y]
  set net [get_nets -of_objects [lindex $loads 0]]
  [sta::sta_to_db_net $net] setSigType CLOCK
  eco_touch $net
  set buffer [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
  lappend ::eco_placed [get_full_name $buffer]
}

# A net routed again with its guides off M2 and M3
# The routed misses of data slew and clock slew at the top lie on wires
# that the router ran on M2 and M3 (172 um of M3 on a channel crossing,
# 89 um of M2 on an ECO's split net), whose resistance per micron is two to
# four times that of M4 to M7. The net loses its wires, and eco_guides.tcl
# moves its new guides up before the detailed route.
set ::eco_lifted {}
proc lift_net {name} {
  set net [eco_lookup nets $name]
  eco_touch $net
  if {[lsearch -exact $::eco_lifted [get_full_name $net]] < 0} {
    lappend ::eco_lifted [get_full_name $net]
  }
}

# A buffer at a given point between a net's driver and one of its loads
# The slew pass picks the point: the wire's midpoint where a row lies
# there, or else a corner of the wire's bounding box that lies in a row.
proc split_buffer_at {pin_name master x y} {
  set pin [eco_lookup pins $pin_name]
  eco_touch [get_nets -of_objects $pin]
  insert_buffer -buffer_cell $master -load_pins $pin -buffer_name eco_split -net_name eco_split_net -location [list $x $y]
  set net [get_nets -of_objects $pin]
  eco_touch $net
  foreach driver [get_pins -of_objects $net -filter "direction==output"] {
    lappend ::eco_placed [get_full_name [get_cells -of_objects $driver]]
  }
}

# A leaf of its own for a register whose clock must come earlier
# A new buffer hangs on a net further up the register's clock path, above
# some of its balance buffers, and drives the register alone. The register
# keeps its gate, since only buffers lie between that net and its old leaf.
set ::eco_early_count 0
proc early_leaf {pin_name tap_name master x y} {
  set pin [eco_lookup pins $pin_name]
  set tap [eco_db_net $tap_name]
  eco_touch [get_nets -of_objects $pin]
  eco_touch [eco_lookup nets $tap_name]
  set block [ord::get_db_block]
  set name eco_early[incr ::eco_early_count]
  while {[$block findInst $name] ne "NULL"} {
    set name eco_early[incr ::eco_early_count]
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block eco_leaf_net_$name]
  $net setSigType CLOCK
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $tap
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  set iterm [sta::sta_to_db_pin $pin]
  $iterm disconnect
  $iterm connect $net
  eco_touch [get_nets -of_objects $pin]
  lappend ::eco_placed $name
}

# A balance buffer ahead of a clock gate's clock pin, so that the gate
# captures later
proc gate_delay {pin_name master} {
  set pin [eco_lookup pins $pin_name]
  eco_touch [get_nets -of_objects $pin]
  set origin [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $master -load_pins $pin -buffer_name eco_skew -net_name eco_skew_net \
    -location [lmap value $origin {expr {double($value) / $dbu}}]
  set net [get_nets -of_objects $pin]
  [sta::sta_to_db_net $net] setSigType CLOCK
  eco_touch $net
  foreach driver [get_pins -of_objects $net -filter "direction==output"] {
    lappend ::eco_placed [get_full_name [get_cells -of_objects $driver]]
  }
}
