# Edits of the crossing pass (eco_crossing.tcl), read by its own session,
# by the passes after it and by the route session; the crossing pass's
# edits file sources this file first.

# A chain's nets timed on their new wires
# Moving a repeater leaves its nets' pins as they were, so a timing session
# would keep the extracted wires of the old route on them (up to 173 um up
# a channel). Each net loses its extracted network here by one load taken
# off and put back, and gets a pi model at its driver of its wire to every
# load, and an Elmore delay to each load, from their places at the mean
# resistance and capacitance per micron of M2 and M3, or of M4 and M5 from
# ECO_LIFT_UM on, where eco_guides.tcl routes it. Only the timing sessions
# of the passes set eco_model_wires; the route session times nothing.
proc crossing_model_nets {args} {
  if {!$::eco_model_wires} {
    return
  }
  set rc [eco_layer_rc]
  foreach name $args {
    set net [eco_lookup nets $name]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {[llength $driver] != 1 || [llength $loads] == 0} {
      error "eco: crossing: net $name has no single driver or no load"
    }
    set iterm [sta::sta_to_db_pin [lindex $loads 0]]
    set db_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $db_net
    lassign [eco_pin_xy $driver] x0 y0
    set lengths [lmap load $loads {
      lassign [eco_pin_xy $load] x1 y1
      expr {max(abs($x1 - $x0) + abs($y1 - $y0), 0.1)}
    }]
    set total_r 0.0
    set total_c 0.0
    set elmore {}
    foreach load $loads length $lengths {
      set layers [expr {$length >= $::env(ECO_LIFT_UM) ? {M4 M5} : {M2 M3}}]
      set r [expr {([lindex [dict get $rc [lindex $layers 0]] 0] + [lindex [dict get $rc [lindex $layers 1]] 0]) / 2.0 * $length}]
      set c [expr {([lindex [dict get $rc [lindex $layers 0]] 1] + [lindex [dict get $rc [lindex $layers 1]] 1]) / 2.0 * $length}]
      set total_r [expr {max($total_r, $r)}]
      set total_c [expr {$total_c + $c}]
      lappend elmore $load [expr {max($r * $c / 2.0, 0.001)}]
    }
    # The pi model first: making it drops the Elmore delays set before.
    sta::set_pi_model [get_full_name $driver] [expr {$total_c / 2.0}] $total_r [expr {$total_c / 2.0}]
    foreach {load delay} $elmore {
      sta::set_elmore $driver $load $delay
    }
  }
  sta::delays_invalid
}

# A driver of its own for a path that comes back
# A copy of the single-input cell DRIVER_NAME stands at (x, y), fed from the
# net SOURCE_NAME, which carries the same signal as the driver's input
# through buffers alone, and takes over the load pin PIN_NAME, which carries
# the driver's output through buffers alone. The buffers that then drive
# nothing are taken out by remove_clock_buffer, which takes out any buffer
# without a load.
set ::eco_loop_count 0
proc loop_driver {driver_name source_name pin_name x y} {
  set driver [eco_lookup cells $driver_name]
  set pin [eco_lookup pins $pin_name]
  set master [[sta::sta_to_db_inst $driver] getMaster]
  set source [eco_db_net $source_name]
  eco_touch [get_nets -of_objects $pin]
  eco_touch [eco_lookup nets $source_name]
  set block [ord::get_db_block]
  set name eco_loop[incr ::eco_loop_count]
  while {[$block findInst $name] ne "NULL"} {
    set name eco_loop[incr ::eco_loop_count]
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block eco_loop_net_$name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $source
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  if {$inputs != 1} {
    error "eco: loop_driver: $driver_name has $inputs inputs"
  }
  set iterm [sta::sta_to_db_pin $pin]
  $iterm disconnect
  $iterm connect $net
  eco_touch [get_nets -of_objects $pin]
  lappend ::eco_placed $name
  return $name
}
