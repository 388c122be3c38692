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

# A clock buffer hung on a clock net at a point, driving the given loads
# on a new clock net named after PREFIX; the new net is returned.
proc eco_clock_buffer {net_name master x y pins prefix} {
  set loads [lmap name $pins {eco_lookup pins $name}]
  eco_touch [eco_lookup nets $net_name]
  insert_buffer -buffer_cell $master -load_pins $loads -buffer_name $prefix -net_name ${prefix}_net -location [list $x $y]
  set net [get_nets -of_objects [lindex $loads 0]]
  [sta::sta_to_db_net $net] setSigType CLOCK
  eco_touch $net
  set buffer [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
  lappend ::eco_placed [get_full_name $buffer]
  return $net
}

# A second buffer on a clock leaf, beside the sinks that it takes over
# The new buffer hangs on the leaf net itself, so the nets above the leaf
# buffers keep their wires.
proc leaf_buffer {net_name master x y pins} {
  eco_clock_buffer $net_name $master $x $y $pins eco_leaf
}

# A buffer on a trunk net for a group of its loads
# The leaves pass's branch step hangs it on the net at the group's
# centroid, or at the wire's midpoint for a net of one load. In a timing
# session both nets get wire models from their pins' places
# (eco_model_tree), stretched by the detour that the router gave the net
# before (eco_detour), with delays scaled to the old net's extracted ones
# (eco_delay_scale).
proc branch_buffer {net_name master x y pins} {
  set net [eco_lookup nets $net_name]
  if {$::eco_model_wires} {
    set detour [eco_detour $net]
    set scale [eco_delay_scale $net $detour]
  }
  set new [eco_clock_buffer $net_name $master $x $y $pins eco_branch]
  if {$::eco_model_wires} {
    set buffer [get_cells -of_objects [get_pins -of_objects $new -filter "direction==output"]]
    eco_model_tree [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction==input"]] $detour $scale
    eco_model_tree $new $detour $scale
  }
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

# A trunk net from its pins' places
# The wire is a minimum spanning tree over the driver and load pins,
# stretched by DETOUR, with the mean resistance and capacitance per micron
# of the trunk layers (ECO_TRUNK_LAYERS), on which eco_guides.tcl routes
# it. The driver sees a pi model of the whole wire, and each load the
# Elmore delay of its path through the tree.
proc eco_trunk_rc {} {
  set rc [eco_layer_rc]
  set r 0.0
  set c 0.0
  foreach layer $::env(ECO_TRUNK_LAYERS) {
    if {![dict exists $rc $layer]} {
      error "eco: no resistance and capacitance for $layer in $::env(PLATFORM_DIR)/setRC.tcl"
    }
    set r [expr {$r + [lindex [dict get $rc $layer] 0] / [llength $::env(ECO_TRUNK_LAYERS)]}]
    set c [expr {$c + [lindex [dict get $rc $layer] 1] / [llength $::env(ECO_TRUNK_LAYERS)]}]
  }
  return [list $r $c]
}

# Prim's tree over a net's driver (first) and load pins: the parent and
# the length in microns of the edge to it, for each point
proc eco_net_tree {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  if {[llength $drivers] != 1 || [llength $loads] == 0} {
    error "eco: no wire model for [get_full_name $net]"
  }
  set points [list [eco_pin_xy $drivers]]
  foreach pin $loads {
    lappend points [eco_pin_xy $pin]
  }
  set count [llength $points]
  set parent [lrepeat $count -1]
  set edge [lrepeat $count 0.0]
  set best [lrepeat $count 1e30]
  set done [lrepeat $count 0]
  lset best 0 0.0
  for {set step 0} {$step < $count} {incr step} {
    set pick -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $done $i] && ($pick < 0 || [lindex $best $i] < [lindex $best $pick])} {
        set pick $i
      }
    }
    lset done $pick 1
    lset edge $pick [lindex $best $pick]
    lassign [lindex $points $pick] px py
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $done $i]} continue
      lassign [lindex $points $i] x y
      set d [expr {abs($x - $px) + abs($y - $py)}]
      if {$d < [lindex $best $i]} {
        lset best $i $d
        lset parent $i $pick
      }
    }
  }
  return [list $drivers $loads $parent $edge]
}

# How much longer the router made a net than its spanning tree: its wire
# capacitance over the trunk layers' capacitance per micron, against the
# tree's length, from 1 to 3. The seventh route's lane crossbar net above
# ran 112 um for twelve loads in a box of 31 x 28 um.
proc eco_detour {net} {
  lassign [eco_trunk_rc] r c
  lassign [eco_net_tree $net] drivers loads parent edge
  set length 0.0
  foreach e $edge {
    set length [expr {$length + $e}]
  }
  if {$length < 1.0} {
    return 1.0
  }
  return [expr {min(3.0, max(1.0, [eco_wire_cap $net] / $c / $length))}]
}

# Elmore delay of each load of a net's tree, its wire's length, and the
# mean length of the paths from the driver
proc eco_tree_elmore {net detour} {
  lassign [eco_trunk_rc] r c
  lassign [eco_net_tree $net] drivers loads parent edge
  set edge [lmap e $edge {expr {$e * $detour}}]
  set count [llength $edge]
  # Wire below each point (its subtree's edges)
  set below [lrepeat $count 0.0]
  set total 0.0
  for {set i 1} {$i < $count} {incr i} {
    set total [expr {$total + [lindex $edge $i]}]
    set j $i
    while {[lindex $parent $j] > 0} {
      set j [lindex $parent $j]
      lset below $j [expr {[lindex $below $j] + [lindex $edge $i]}]
    }
  }
  set path_sum 0.0
  set elmores {}
  for {set i 1} {$i < $count} {incr i} {
    set elmore 0.0
    set length 0.0
    set j $i
    while {$j > 0} {
      set e [lindex $edge $j]
      set elmore [expr {$elmore + $r * $e * $c * ([lindex $below $j] + $e / 2.0)}]
      set length [expr {$length + $e}]
      set j [lindex $parent $j]
    }
    set path_sum [expr {$path_sum + $length}]
    lappend elmores $elmore
  }
  return [list $drivers $loads $elmores [expr {max($total, 0.1)}] [expr {$path_sum / ($count - 1)}]]
}

# How much slower the extracted net's wire is than its model: the loads'
# arrivals after the driver's output, summed, over the model's Elmore
# delays, from 1 to 5. On the seventh route's round input the models read
# the trunk's wire delays short, and the passes after the first branch
# splits saw the clock come up to 45 ps early.
proc eco_delay_scale {net detour} {
  lassign [eco_tree_elmore $net $detour] drivers loads elmores
  # A net that the mode's clocks do not reach has no arrival to compare.
  set start [get_property $drivers arrival_max_rise]
  if {![string is double -strict $start] || abs($start) > 1e9} {
    return 1.0
  }
  set extracted 0.0
  set modelled 0.0
  foreach pin $loads elmore $elmores {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} continue
    set extracted [expr {$extracted + $arrival - $start}]
    set modelled [expr {$modelled + $elmore}]
  }
  if {$modelled < 0.01} {
    return 1.0
  }
  return [expr {min(5.0, max(1.0, $extracted / $modelled))}]
}

proc eco_model_tree {net {detour 1.0} {scale 1.0}} {
  lassign [eco_trunk_rc] r c
  lassign [eco_tree_elmore $net $detour] drivers loads elmores total mean_path
  # The pi model first: making it drops the Elmore delays set before.
  set wire_c [expr {$c * $total}]
  set wire_r [expr {max($r * $mean_path * $scale, 0.001)}]
  sta::set_pi_model [get_full_name $drivers] [expr {$wire_c / 2.0}] $wire_r [expr {$wire_c / 2.0}]
  foreach load $loads elmore $elmores {
    sta::set_elmore $drivers $load [expr {max($elmore * $scale, 0.001)}]
  }
  sta::delays_invalid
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
