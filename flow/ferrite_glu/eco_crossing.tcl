# Repeater chains that cross the partition row up a channel, turned round
# past an end of the row
#
# The channels between the partitions have no rows, so a repeater chain
# that crosses the row up a channel has one wire of the row's height
# (167.4 um) that no buffer can cut. The placement's repeater paths
# (repeater_paths.tcl) take a channel where it is as short as a path past
# an end of the row, and on the clean build's route 55 chains crossed that
# way, on M3 and M5, with 183 to 483 ps of slew at SS at the far end, where
# the seventh route had 3. The ECO's slew pass cannot cut such a wire
# (split_site finds no row on it), and a stronger driver does not bring it
# under the limit, since the wire's own resistance sets the slew.
#
# This pass finds every data net over the slew limit at SS whose driver and
# load stand on opposite sides of the row, both within its span. Its chain
# runs from the last cell before the channel's mouth (the buffers stacked at
# the mouth, within 15 um of the crossing, belong to the chain) to the first
# load past the far mouth that is no single-load repeater in the strip.
# The chain's repeaters are spread evenly along the shortest path from that
# cell to that load whose vertical run lies outside the row, at least 8 um
# from it: beside the load where it lies past an end of the row, or beside
# the chain's start, or else past the nearer end. Each repeater goes into
# the nearest row clear of the partitions and register files (row_site).
# The netlist stays as it is; every net of the chain is routed again, and
# those of 30 um and more off M2 and M3.
#
# It runs the check pass of eco.tcl first, which loads the database, the
# parasitics and the constraints as every pass does, and defines the
# procedures used here. In this session the chain's nets keep the wires
# that the old route gave them (a net whose pins do not change keeps its
# extracted parasitics) unless they are modelled again: each chain net gets
# a wire model from its new places (eco_crossing_edits.tcl), in this
# session and in the passes after it, and the route and the final timing
# judge the routed wires.

set crossing_flow [file dirname [file normalize [info script]]]
set ::env(ECO_PASS) check
source $crossing_flow/eco.tcl
set pass crossing
source $crossing_flow/eco_crossing_edits.tcl
set edits [open $out/crossing_${role}_$mode.tcl w]
write_edit source $crossing_flow/eco_crossing_edits.tcl

set dbu [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "merge_bank"} {
    set box [$inst getBBox]
    lappend partitions [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
if {[llength $partitions] == 0} {
  error "eco: crossing: no merge_bank instance found"
}
set row_left [tcl::mathfunc::min {*}[lmap box $partitions {lindex $box 0}]]
set row_bottom [tcl::mathfunc::min {*}[lmap box $partitions {lindex $box 1}]]
set row_right [tcl::mathfunc::max {*}[lmap box $partitions {lindex $box 2}]]
set row_top [tcl::mathfunc::max {*}[lmap box $partitions {lindex $box 3}]]
set inset 8.0
set mouth 15.0

proc cell_xy {cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc side {y} {
  if {$y < $::row_bottom} {
    return south
  }
  if {$y > $::row_top} {
    return north
  }
  return row
}

proc within_span {x} {
  return [expr {$x > $::row_left && $x < $::row_right}]
}

proc single_load {net} {
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  if {[llength $loads] == 1} {
    return $loads
  }
  return ""
}

proc is_repeater {cell} {
  return [regexp {^BUF} [get_property $cell ref_name]]
}

# Slew misses at this corner, as the setup pass reads them
set report $out/crossing_slew_${role}_$mode.txt
report_check_types -max_slew -violators > $report
set pins {}
set handle [open $report]
while {[gets $handle line] >= 0} {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    lappend pins $name
  }
}
close $handle

set done [dict create]
set turned 0
set moved 0
set left {}
foreach name $pins {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq "" || [is_clock_pin $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  set load [single_load $net]
  if {[llength $drivers] != 1 || $load eq ""} continue
  set driver_cell [get_cells -of_objects $drivers]
  set load_cell [get_cells -of_objects $load]
  if {[get_property $drivers is_port] || [get_property $load is_port]} continue
  lassign [cell_xy $driver_cell] dx dy
  lassign [cell_xy $load_cell] lx ly
  set from [side $dy]
  set to [side $ly]
  if {$from eq "row" || $to eq "row" || $from eq $to || ![within_span $dx] || ![within_span $lx]} continue
  if {[dict exists $done [get_full_name $net]]} continue
  if {![is_repeater $driver_cell] || ![is_repeater $load_cell]} {
    lappend left $name
    continue
  }

  # Upstream: the buffers stacked at the near mouth
  set chain [list $driver_cell]
  set start $driver_cell
  while {1} {
    set input_net [get_nets -of_objects [get_pins -of_objects $start -filter "direction==input"]]
    set upper [get_pins -quiet -of_objects $input_net -filter "direction==output"]
    if {[llength $upper] != 1 || [get_property $upper is_port]} break
    set upper_cell [get_cells -of_objects $upper]
    lassign [cell_xy $upper_cell] ux uy
    if {![is_repeater $upper_cell] || [single_load $input_net] eq "" || abs($ux - $dx) > $mouth || [side $uy] ne $from} break
    set chain [linsert $chain 0 $upper_cell]
    set start $upper_cell
  }
  set head [get_pins -of_objects $start -filter "direction==input"]
  set source_pin [get_pins -of_objects [get_nets -of_objects $head] -filter "direction==output"]
  if {[llength $source_pin] != 1} {
    lappend left $name
    continue
  }

  # Downstream: the single-load repeaters in the far strip. Where the
  # chain ends on a net of several loads, its last repeater stays beside
  # them and the path ends at its input.
  lappend chain $load_cell
  set last $load_cell
  set end ""
  while {1} {
    set output_net [get_nets -of_objects [get_pins -of_objects $last -filter "direction==output"]]
    set next [single_load $output_net]
    if {$next eq "" || [get_property $next is_port]} {
      if {[llength $chain] > 1} {
        set end [get_pins -of_objects $last -filter "direction==input"]
        set chain [lrange $chain 0 end-1]
      }
      break
    }
    set next_cell [get_cells -of_objects $next]
    lassign [cell_xy $next_cell] nx ny
    if {[is_repeater $next_cell] && [within_span $nx] && [side $ny] eq $to} {
      lappend chain $next_cell
      set last $next_cell
      continue
    }
    set end $next
    break
  }
  if {$end eq ""} {
    lappend left $name
    continue
  }

  # The path, with its vertical run outside the row
  lassign [eco_pin_xy $source_pin] x0 y0
  lassign [eco_pin_xy $end] x1 y1
  set west [expr {$row_left - $inset}]
  set east [expr {$row_right + $inset}]
  if {$x1 < $row_left} {
    set run [expr {min($x1, $west)}]
  } elseif {$x1 > $row_right} {
    set run [expr {max($x1, $east)}]
  } elseif {$x0 < $row_left} {
    set run [expr {min($x0, $west)}]
  } elseif {$x0 > $row_right} {
    set run [expr {max($x0, $east)}]
  } elseif {abs($x0 - $west) + abs($x1 - $west) <= abs($x0 - $east) + abs($x1 - $east)} {
    set run $west
  } else {
    set run $east
  }
  set corners [list [list $x0 $y0] [list $run $y0] [list $run $y1] [list $x1 $y1]]
  set lengths {}
  set total 0.0
  for {set i 0} {$i < 3} {incr i} {
    lassign [lindex $corners $i] ax ay
    lassign [lindex $corners [expr {$i + 1}]] bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }

  # One site for each repeater, evenly along the path
  set count [llength $chain]
  set sites {}
  for {set k 1} {$k <= $count} {incr k} {
    set at [expr {$total * $k / ($count + 1)}]
    set i 0
    while {$i < 2 && $at > [lindex $lengths $i]} {
      set at [expr {$at - [lindex $lengths $i]}]
      incr i
    }
    lassign [lindex $corners $i] ax ay
    lassign [lindex $corners [expr {$i + 1}]] bx by
    set share [expr {[lindex $lengths $i] > 0 ? $at / [lindex $lengths $i] : 0.0}]
    set site [row_site [list [list [expr {$ax + ($bx - $ax) * $share}] [expr {$ay + ($by - $ay) * $share}]]]]
    if {$site eq ""} {
      break
    }
    lappend sites $site
  }
  if {[llength $sites] != $count} {
    lappend left $name
    puts [format "eco: crossing %s left, no row for repeater %d of %d on the path past x = %.1f" $name [expr {[llength $sites] + 1}] $count $run]
    continue
  }

  set before [pin_slew $pin]
  foreach cell $chain site $sites {
    set cell_name [get_full_name $cell]
    move_cell $cell_name {*}$site
    write_edit move_cell $cell_name {*}$site
  }
  # Every net of the chain, from the source's net to the end's
  set nets [list [get_nets -of_objects $source_pin]]
  foreach cell $chain {
    lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
  }
  set net_names [lmap chain_net $nets {get_full_name $chain_net}]
  crossing_model_nets {*}$net_names
  write_edit crossing_model_nets {*}$net_names
  set after [tcl::mathfunc::max {*}[lmap chain_net $nets {net_worst_slew $chain_net}]]
  foreach chain_net $nets {
    dict set done [get_full_name $chain_net] 1
    set pins_xy [lmap chain_pin [get_pins -of_objects $chain_net] {eco_pin_xy $chain_pin}]
    set xs [lmap xy $pins_xy {lindex $xy 0}]
    set ys [lmap xy $pins_xy {lindex $xy 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span >= $::env(ECO_LIFT_UM) && [lsearch -exact $::eco_lifted [get_full_name $chain_net]] < 0} {
      lift_net [get_full_name $chain_net]
      write_edit lift_net [get_full_name $chain_net]
    }
  }
  puts [format "eco: crossing %s at %.1f ps, %d repeaters from %s to %s turned round past x = %.1f, a path of %.0f um, worst slew on its wire models %.1f ps" \
    $name $before $count [get_full_name [get_cells -of_objects $source_pin]] [get_full_name $end] $run $total $after]
  incr turned
  incr moved $count
}
if {[llength $left] > 0} {
  puts "eco: crossing left at [join $left { }]"
}
report_pass "$turned chains turned round past an end of the row, $moved repeaters moved"

# Paths that come back
# A failing path can leave a point, run a long way to a driver whose other
# loads lie there, and come back through repeaters to within a few microns
# of where it left. On the clean build a reset path ran from
# u_reset_control in the west region along the north strip to an inverter
# at x 312 um and back to the west region (28 cells, 982 ps, -10.8 ps at
# SS); the setup pass had no flavour or drive step left, and the relocate
# pass moves registers only. For each endpoint below the setup target,
# the pass looks on its worst path for a single-input inverter or buffer
# with more than one load, a point ahead of it with buffers alone between
# (the same signal), and a point after it with buffers alone between (its
# output), within ECO_LOOP_UM of each other and at least ECO_LOOP_SKIP_UM
# apart along the path. The pair that skips most gets a copy of the driver
# between its two points, fed from the first and driving the second, and
# the buffers of the loop that then drive nothing are taken out.
set loop_um $::env(ECO_LOOP_UM)
set skip_um $::env(ECO_LOOP_SKIP_UM)
proc single_input {cell} {
  return [expr {[llength [get_pins -of_objects $cell -filter "direction==input"]] == 1}]
}
set looped 0
set removed 0
foreach entry [endpoints_below max $::env(ECO_SETUP_TARGET_PS)] {
  set endpoint [sta::find_pin [lindex $entry 0]]
  if {$endpoint eq "NULL" || $endpoint eq ""} continue
  set path [lindex [find_timing_paths -path_delay max -to $endpoint -endpoint_path_count 1] 0]
  set points [lmap point [get_property $path points] {get_property $point pin}]
  set places [lmap point $points {eco_pin_xy $point}]
  # distance along the path up to each point
  set along {0.0}
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $places [expr {$i - 1}]] ax ay
    lassign [lindex $places $i] bx by
    lappend along [expr {[lindex $along end] + abs($bx - $ax) + abs($by - $ay)}]
  }
  set best ""
  set best_skip $skip_um
  for {set d 1} {$d < [llength $points]} {incr d} {
    set output [lindex $points $d]
    if {[get_property $output direction] ne "output" || [get_property $output is_port]} continue
    set driver [get_cells -of_objects $output]
    if {![regexp {^(INV|BUF)} [get_property $driver ref_name]] || ![single_input $driver]} continue
    if {[llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]] < 2} continue
    # Points ahead with buffers alone between: output pins back to the first non-buffer's output
    set ahead {}
    for {set i [expr {$d - 2}]} {$i >= 0} {incr i -1} {
      set pin [lindex $points $i]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      lappend ahead $i
      if {![regexp {^BUF} [get_property [get_cells -of_objects $pin] ref_name]]} break
    }
    # Points after with buffers alone between: input pins up to the first non-buffer's input
    set after {}
    for {set j [expr {$d + 1}]} {$j < [llength $points]} {incr j} {
      set pin [lindex $points $j]
      if {[get_property $pin direction] ne "input"} continue
      lappend after $j
      if {![regexp {^BUF} [get_property [get_cells -of_objects $pin] ref_name]]} break
    }
    foreach i $ahead {
      lassign [lindex $places $i] px py
      foreach j $after {
        lassign [lindex $places $j] qx qy
        set skip [expr {[lindex $along $j] - [lindex $along $i]}]
        if {abs($qx - $px) + abs($qy - $py) <= $loop_um && $skip > $best_skip} {
          set best [list $i $d $j]
          set best_skip $skip
        }
      }
    }
  }
  if {$best eq ""} continue
  lassign $best i d j
  set source_pin [lindex $points $i]
  set driver_name [get_full_name [get_cells -of_objects [lindex $points $d]]]
  set load_pin [get_full_name [lindex $points $j]]
  lassign [lindex $places $i] px py
  lassign [lindex $places $j] qx qy
  set site [row_site [list [list [expr {($px + $qx) / 2}] [expr {($py + $qy) / 2}]] [list $qx $qy] [list $px $py]]]
  if {$site eq ""} {
    puts "eco: loop at [get_full_name $endpoint] left, no row between [get_full_name $source_pin] and $load_pin"
    continue
  }
  set source_name [get_full_name [get_nets -of_objects $source_pin]]
  set old_driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $points $j]] -filter "direction==output"]]
  set name [loop_driver $driver_name $source_name $load_pin {*}$site]
  write_edit loop_driver $driver_name $source_name $load_pin {*}$site
  # The loop's buffers that drive nothing now, from the far end back
  set cell $old_driver
  set gone 0
  while {[regexp {^BUF} [get_property $cell ref_name]] &&
         [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]] -filter "direction==input"]] == 0} {
    set upper [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]] -filter "direction==output"]]
    set cell_name [get_full_name $cell]
    remove_clock_buffer $cell_name
    write_edit remove_clock_buffer $cell_name
    incr gone
    set cell $upper
  }
  set models [list $source_name [get_full_name [get_nets -of_objects [sta::find_pin $load_pin]]]]
  crossing_model_nets {*}$models
  write_edit crossing_model_nets {*}$models
  puts [format "eco: loop at %s %.1f ps: %s, a copy of %s at (%s, %s) fed from %s, drives %s, skips %.0f um of path, %d buffers taken out; now %.1f ps" \
    [get_full_name $endpoint] [lindex $entry 1] $name $driver_name {*}$site $source_name $load_pin $best_skip $gone \
    [get_property [lindex [find_timing_paths -path_delay max -to $endpoint] 0] slack]]
  incr looped
  incr removed $gone
}
close $edits
report_pass "$looped paths given a driver of their own, $removed buffers taken out"
