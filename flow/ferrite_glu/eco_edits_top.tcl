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

# Wire models for the nets that an edit reconnects
# A net whose pins change loses its extracted parasitics in the timing
# session, and a new net has none, so either would time as a wire of no
# length. On the seventh route's third round that made the registers of the
# skew pass 12 to 47 ps later than the pass expected: each new leaf buffer
# hung beside its register on a tap driven by a BUFx2, whose edge the new
# branch (up to 55 um) slowed from 9 to 31-86 ps. The edits below give such
# nets a pi model instead: a reconnected net keeps the wire capacitance it
# had, and a new net gets its length from the placement at the mean
# resistance and capacitance per micron of M2 and M3, or of M4 and M5 from
# ECO_LIFT_UM on, where eco_guides.tcl lifts it. Only the timing sessions
# of the passes set eco_model_wires; the route session times nothing.
if {![info exists ::eco_model_wires]} {
  set ::eco_model_wires 0
}
proc eco_layer_rc {} {
  if {[info exists ::eco_layer_rc]} {
    return $::eco_layer_rc
  }
  set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $handle]
  close $handle
  set ::eco_layer_rc [dict create]
  foreach {- layer resistance capacitance} [regexp -all -inline \
      {set_layer_rc -layer (M[0-9]) -resistance ([0-9.Ee+-]+) -capacitance ([0-9.Ee+-]+)} $text] {
    dict set ::eco_layer_rc $layer [list $resistance $capacitance]
  }
  foreach layer {M2 M3 M4 M5} {
    if {![dict exists $::eco_layer_rc $layer]} {
      error "eco: no resistance and capacitance for $layer in $::env(PLATFORM_DIR)/setRC.tcl"
    }
  }
  return $::eco_layer_rc
}

proc eco_wire_cap {net} {
  sta::redirect_string_begin
  report_net [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> cap]} {
    error "eco: no wire capacitance for [get_full_name $net]"
  }
  return $cap
}

# A driver's net as a lumped wire of the given capacitance
proc eco_model_lumped {net cap} {
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    sta::set_pi_model [get_full_name $driver] [expr {max($cap, 0.001)}] 0.001 0.001
  }
}

# A new net from its driver to its one load, length_um long
proc eco_model_wire {driver load length_um} {
  set rc [eco_layer_rc]
  set layers [expr {$length_um >= $::env(ECO_LIFT_UM) ? {M4 M5} : {M2 M3}}]
  set r [expr {([lindex [dict get $rc [lindex $layers 0]] 0] + [lindex [dict get $rc [lindex $layers 1]] 0]) / 2.0}]
  set c [expr {([lindex [dict get $rc [lindex $layers 0]] 1] + [lindex [dict get $rc [lindex $layers 1]] 1]) / 2.0}]
  set length [expr {max($length_um, 0.1)}]
  set wire_r [expr {$r * $length}]
  set wire_c [expr {$c * $length}]
  sta::set_pi_model [get_full_name $driver] [expr {$wire_c / 2.0}] $wire_r [expr {$wire_c / 2.0}]
  sta::set_elmore [get_full_name $driver] [get_full_name $load] [expr {max($wire_r * $wire_c / 2.0, 0.001)}]
}

# A leaf of its own for a register whose clock must come earlier
# A new buffer hangs on a net further up the register's clock path, above
# some of its balance buffers, and drives the register alone. The register
# keeps its gate, since only buffers lie between that net and its old leaf.
# The skew pass stands the new buffer beside the tap's nearest pin, so that
# the tap's weak balance buffer sees only the new buffer's input, and the
# new buffer drives the longer wire to the register.
set ::eco_early_count 0
proc early_leaf {pin_name tap_name master x y} {
  set pin [eco_lookup pins $pin_name]
  set tap [eco_db_net $tap_name]
  set old_leaf [get_nets -of_objects $pin]
  if {$::eco_model_wires} {
    set tap_cap [eco_wire_cap [eco_lookup nets $tap_name]]
    set leaf_cap [eco_wire_cap $old_leaf]
  }
  eco_touch $old_leaf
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
  if {$::eco_model_wires} {
    eco_model_lumped [eco_lookup nets $tap_name] $tap_cap
    eco_model_lumped $old_leaf $leaf_cap
    lassign [eco_pin_xy $pin] pin_x pin_y
    eco_model_wire [get_pins $name/Y] $pin [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
  }
}

# A clock buffer that clocks nothing any more, with its output net
# Where the skew pass gives every sink of a leaf a leaf of its own, the old
# leaf buffer, and each balance buffer above it that fed only it, would be
# left driving a net without a load.
proc remove_clock_buffer {name} {
  set cell [eco_lookup cells $name]
  set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
  if {[llength [get_pins -quiet -of_objects $output -filter "direction==input"]] > 0} {
    error "eco: $name still drives a load"
  }
  set input [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  if {$::eco_model_wires} {
    set input_cap [eco_wire_cap $input]
  }
  set output_name [get_full_name $output]
  set db_output [sta::sta_to_db_net $output]
  eco_touch $input
  odb::dbInst_destroy [sta::sta_to_db_inst $cell]
  odb::dbNet_destroy $db_output
  foreach list {::eco_touched ::eco_lifted ::eco_placed} {
    set $list [lsearch -all -inline -not -exact [set $list] $output_name]
  }
  set ::eco_placed [lsearch -all -inline -not -exact $::eco_placed $name]
  if {$::eco_model_wires} {
    eco_model_lumped $input $input_cap
  }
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
