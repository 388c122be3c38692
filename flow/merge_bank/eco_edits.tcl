# ECO edits, read by the timing passes and by the routed database alike

# An edits file is a list of these commands, with names as timing reports
# print them.
set ::eco_touched {}
set ::eco_placed {}

proc eco_lookup {kind name} {
  set found [sta::find_[dict get {cells instance pins pin nets net} $kind] $name]
  if {$found eq "NULL" || $found eq ""} {
    error "eco: no $kind named $name"
  }
  return $found
}

proc eco_touch {net} {
  if {$net ne "" && [lsearch -exact $::eco_touched [get_full_name $net]] < 0} {
    lappend ::eco_touched [get_full_name $net]
  }
}

# Flavour of the same cell: outline and pins stay, so no wire changes.
proc swap {name master} {
  set cell [eco_lookup cells $name]
  set old [[sta::sta_to_db_inst $cell] getMaster]
  set new [[ord::get_db] findMaster $master]
  if {$new eq "NULL" || [$new getWidth] != [$old getWidth]} {
    error "eco: $master does not fit $name"
  }
  replace_cell $cell $master
}

# Another drive strength: the cell is legalized again and every net on its
# pins is routed again.
proc resize {name master} {
  set cell [eco_lookup cells $name]
  foreach pin [get_pins -of_objects $cell] {
    eco_touch [get_nets -quiet -of_objects $pin]
  }
  replace_cell $cell $master
  lappend ::eco_placed [get_full_name $cell]
}

# A buffer in front of one load pin, placed on its cell
proc hold_buffer {pin_name master} {
  set pin [eco_lookup pins $pin_name]
  eco_touch [get_nets -of_objects $pin]
  set origin [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $master -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net \
    -location [lmap value $origin {expr {double($value) / $dbu}}]
  set net [get_nets -of_objects $pin]
  eco_touch $net
  foreach driver [get_pins -of_objects $net -filter "direction==output"] {
    lappend ::eco_placed [get_full_name [get_cells -of_objects $driver]]
  }
}

# Cells that later passes leave as they are
proc chain_cell {name} {
  set ::chain_cells($name) 1
}

proc hold_cell {name slack} {
  set ::hold_cells($name) $slack
}

proc setup_slack {name slack} {
  set ::setup_slacks($name) $slack
}

# A buffer halfway between a net's driver and the centre of some of its
# loads, which it then drives, where the routed wire is too long for any
# driver
proc split_buffer {pin_names master} {
  set pins [lmap name $pin_names {eco_lookup pins $name}]
  set pin [lindex $pins 0]
  set net [get_nets -of_objects $pin]
  eco_touch $net
  set driver [get_pins -of_objects $net -filter "direction==output"]
  set box [[sta::sta_to_db_pin $driver] getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set x1 0.0
  set y1 0.0
  foreach load $pins {
    set box [[sta::sta_to_db_pin $load] getBBox]
    set x1 [expr {$x1 + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
    set y1 [expr {$y1 + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $master -load_pins $pins -buffer_name eco_split -net_name eco_split_net \
    -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
  set net [get_nets -of_objects $pin]
  eco_touch $net
  foreach driver [get_pins -of_objects $net -filter "direction==output"] {
    lappend ::eco_placed [get_full_name [get_cells -of_objects $driver]]
  }
}
