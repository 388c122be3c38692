# Timing ECO on the routed top, one corner and mode a session
# Each pass times the routed database as sign-off does, with the edits of the
# passes before it, and writes its own edits. eco_route.tcl then makes them
# all in the routed database.

set top_flow [file dirname [file normalize [info script]]]
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_IN_ODB)

# Constraints and parasitics as sign-off reads them
# The port budgets count from the registers' mean clock arrival, so the
# parasitics must be in place before the SDC is read.
set role $::env(ECO_ROLE)
set mode $::env(ECO_MODE)
set pass $::env(ECO_PASS)
set out $::env(ECO_OUT)
set ::env(SIGNOFF_ROLE) $role
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_spef $out/original.spef
read_sdc $::env(LEVEL_SDC)
read_spef $out/original.spef

proc timing_figures {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count]]
}

proc report_pass {label} {
  global role mode pass
  puts [format "eco: %s %s %s, %s: setup WNS %.1f ps (%d), hold WNS %.1f ps (%d), slew pins %d" \
    $pass $role $mode $label {*}[timing_figures]]
}

# Clock network
# Every net from a clock port through buffers, inverters and clock gates is
# part of the tree. Only the leaves pass changes it, below the leaf buffers
# and in the size of a buffer that drives one, so the trunk stays exactly as
# it was built. The tree is found again after the earlier passes' edits.
set block [ord::get_db_block]
proc find_clock_nets {} {
  set ::clock_nets [dict create]
  set pending [lmap port {clk_core pclk} {[$::block findBTerm $port] getNet}]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $::clock_nets [$net getName]]} continue
    dict set ::clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
find_clock_nets

proc is_clock_pin {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  return [dict exists $::clock_nets [[$iterm getNet] getName]]
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# The clock gate or port above a clock net
proc clock_root {net} {
  while {1} {
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    if {[regexp {^ICG} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc has_register_sink {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A leaf net drives a register or a macro; every other clock net is trunk,
# by the rule of the top's trunk check.
proc is_leaf_net {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([regexp {^(SDF|DFF|DHL|DLL)} [$master getName]] || [$master isBlock])} {
      return 1
    }
  }
  return 0
}

# Cells that no pass changes: the tree's cells and registers, the
# partitions, the register files, and physical cells.
proc is_fixed_cell {cell} {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAP|FILL|DECAP|TIE|SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $::clock_nets [$net getName]]} {
      return 1
    }
  }
  return 0
}

# Cell names by function, drive and flavour
# The flow bars the xp and x1p sizes and DFFHQx4, so the ECO never picks
# them either.
set flavours {R L SL}

proc cell_parts {master} {
  if {![regexp {^(.+?)x([0-9]+f?|[0-9]*p[0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> function drive flavour]} {
    return {}
  }
  return [list $function $drive $flavour]
}

proc stronger_masters {master} {
  lassign [cell_parts $master] function drive flavour
  if {$function eq ""} {
    return {}
  }
  set width [[[ord::get_db] findMaster $master] getWidth]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      lassign [cell_parts $name] other other_drive other_flavour
      if {$other ne $function || $other_flavour ne $flavour || [string match *p* $other_drive]} continue
      if {$name eq "DFFHQx4_ASAP7_75t_$flavour" || [$candidate getWidth] <= $width} continue
      if {[get_lib_cells -quiet */$name] eq ""} continue
      lappend found [list [$candidate getWidth] $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc faster_master {master} {
  lassign [cell_parts $master] function drive flavour
  set index [lsearch -exact $::flavours $flavour]
  if {$index < 0 || $index == [llength $::flavours] - 1} {
    return ""
  }
  set name [regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_[lindex $::flavours [expr {$index + 1}]]"]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# Endpoints and path cells below a slack
proc endpoints_below {delay target} {
  set found {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 -slack_max $target] {
    lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $found
}

proc path_cells {delay target} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 -slack_max $target] {
    set slack [get_property $path slack]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      if {![dict exists $cells $name] || [dict get $cells $name] > $slack} {
        dict set cells $name $slack
      }
    }
  }
  return $cells
}

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc net_worst_slew {net} {
  set worst 0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [pin_slew $pin])}]
  }
  return $worst
}

# A split buffer must find a row where it stands. Between the partitions
# the channels have none, and the legalizer took such a buffer 89 um away
# from a crossing, which cost its path 170 ps once routed. The wire's
# midpoint comes first; where no row lies within 5 um of it, the two
# corners of the wire's bounding box, which lie on a shortest path too,
# are tried, the more even split first. The point is moved into the
# nearest row, and none may lie within 2 um of a partition or a register
# file. The result is a point in microns, or nothing.
proc split_site {pin_name} {
  set pin [sta::find_pin $pin_name]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  lassign [eco_pin_xy $driver] x0 y0
  lassign [eco_pin_xy $pin] x1 y1
  set candidates [list [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
  set corners [list [list $x0 $y1] [list $x1 $y0]]
  set balance [lmap corner $corners {
    lassign $corner x y
    expr {abs((abs($x - $x0) + abs($y - $y0)) - (abs($x1 - $x) + abs($y1 - $y)))}
  }]
  if {[lindex $balance 1] < [lindex $balance 0]} {
    set corners [lreverse $corners]
    set balance [lreverse $balance]
  }
  # A corner that leaves either part under a quarter of the wire (a
  # straight crossing's corners are its ends) splits nothing.
  set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  foreach corner $corners imbalance $balance {
    if {$imbalance <= $span / 2} {
      lappend candidates $corner
    }
  }
  return [row_site $candidates]
}

# The first of the candidate points (in microns) that lies within 5 um of a
# row, moved into that row and clear of partitions and register files by
# 2 um; or nothing.
proc row_site {candidates} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {5.0 * $dbu}]
  set margin [expr {2.0 * $dbu}]
  foreach candidate $candidates {
    lassign $candidate x y
    set x [expr {$x * $dbu}]
    set y [expr {$y * $dbu}]
    set best ""
    set best_distance $reach
    foreach row [$block getRows] {
      set box [$row getBBox]
      set sx [expr {min(max($x, [$box xMin] + $margin), [$box xMax] - $margin)}]
      set sy [expr {min(max($y, [$box yMin]), [$box yMax])}]
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance <= $best_distance} {
        set best [list $sx $sy]
        set best_distance $distance
      }
    }
    if {$best eq ""} continue
    lassign $best sx sy
    set clear 1
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {$sx > [$box xMin] - $margin && $sx < [$box xMax] + $margin && $sy > [$box yMin] - $margin && $sy < [$box yMax] + $margin} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return [list [format %.2f [expr {$sx / $dbu}]] [format %.2f [expr {$sy / $dbu}]]]
    }
  }
  return {}
}

proc write_edit {args} {
  puts $::edits $args
}

# Routed state, then the earlier passes' edits
report_pass "routed"
set routed_misses [dict create]
if {$pass eq "check"} {
  foreach delay {max min} {
    foreach entry [endpoints_below $delay 0] {
      dict set routed_misses $delay,[lindex $entry 0] [lindex $entry 1]
    }
  }
}

# Clock arrival at every register, clock gate and macro before the edits
proc clock_sink_arrivals {} {
  set arrivals [dict create]
  dict for {name net} $::clock_nets {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || !([regexp {^(SDF|DFF|ICG)} [$master getName]] || [$master isBlock])} continue
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      dict set arrivals [get_full_name $pin] [list [get_property $pin arrival_max_rise] $name]
    }
  }
  return $arrivals
}
if {$pass eq "check"} {
  set sink_arrivals [clock_sink_arrivals]
}

source $::env(BANK_FLOW)/eco_edits.tcl
set ::eco_model_wires 1
source $top_flow/eco_edits_top.tcl
foreach file $::env(ECO_EDITS) {
  source $out/$file
}
if {[llength $::env(ECO_EDITS)] > 0} {
  find_clock_nets
  report_pass "with [join $::env(ECO_EDITS) {, }]"
}
set edits [open $out/${pass}_${role}_$mode.tcl w]

switch $pass {
  guard {
    # Cells on close hold paths
    # The setup pass at SS cannot see what a faster cell does to hold at
    # FF, so it leaves these cells as they are.
    set guard [path_cells min $::env(ECO_HOLD_GUARD_PS)]
    dict for {name slack} $guard {
      write_edit hold_cell $name [format %.1f $slack]
    }
    puts "eco: [dict size $guard] cells on hold paths under $::env(ECO_HOLD_GUARD_PS) ps"
  }

  relocate {
    # Registers far from their loads
    # A register on a failing path whose output runs through a chain of
    # repeaters to loads far away is moved beside them and clocked from the
    # nearest leaf of its own clock there. The chain is turned round to bring
    # the register's input instead, so no new long wire is needed, and its
    # scan hops, which now span the same distance, get repeaters of their own.
    # A move can bring another path of the same endpoint to the front, so
    # the pass runs again until a round moves nothing.
    set target $::env(ECO_SETUP_TARGET_PS)
    set limit $::env(ECO_RELOCATE_UM)
    set leaf_limit $::env(ECO_RELOCATE_LEAF_UM)
    set spacing $::env(ECO_REPEAT_UM)
    set master $::env(ECO_REPEAT_BUFFER)
    set moved [dict create]
    for {set round 1} {$round <= 3} {incr round} {
      set count [dict size $moved]
      foreach entry [endpoints_below max $target] {
        set endpoint [sta::find_pin [lindex $entry 0]]
        if {$endpoint eq "NULL" || $endpoint eq ""} continue
        set path [lindex [find_timing_paths -path_delay max -to $endpoint -endpoint_path_count 1] 0]
        set points [lmap point [get_property $path points] {get_property $point pin}]

        # Launch register and the chain behind it
        set index 0
        while {$index < [llength $points] && [get_property [lindex $points $index] direction] ne "output"} {
          incr index
        }
        set output [lindex $points $index]
        if {$output eq "" || [get_property $output is_port]} continue
        set register [get_cells -of_objects $output]
        set register_name [get_full_name $register]
        if {![regexp {^SDF} [get_property $register ref_name]] || [dict exists $moved $register_name]} continue
        set output_net [get_nets -of_objects $output]
        set head [lindex $points [incr index]]
        if {$head eq "" || [get_property $head is_port]} continue
        set end_net ""
        set chain 0
        while {$index + 1 < [llength $points]} {
          set cell [get_cells -of_objects [lindex $points $index]]
          if {![regexp {^BUF} [get_property $cell ref_name]]} break
          set net [get_nets -of_objects [lindex $points [incr index]]]
          incr chain
          set loads [get_pins -of_objects $net -filter "direction==input"]
          if {[llength $loads] != 1 || ![regexp {^BUF} [get_property [get_cells -of_objects $loads] ref_name]]} {
            set end_net $net
            break
          }
          incr index
        }
        if {$end_net eq "" || $chain < 2} continue

        # The register's other loads must be scan hops alone.
        set scan_loads {}
        set functional 0
        foreach load [get_pins -of_objects $output_net -filter "direction==input"] {
          if {[get_full_name $load] eq [get_full_name $head]} continue
          set load_cell [get_cells -of_objects $load]
          set next [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -of_objects $load_cell -filter "direction==output"]] -filter "direction==input"]
          if {[get_property $load lib_pin_name] eq "SI" || ([regexp {^BUF} [get_property $load_cell ref_name]] && [llength $next] == 1 && [get_property $next lib_pin_name] eq "SI")} {
            lappend scan_loads $load
          } else {
            incr functional
          }
        }
        if {$functional > 0} continue

        # Place beside the chain's far loads
        set end_loads [get_pins -of_objects $end_net -filter "direction==input"]
        set sum_x 0.0
        set sum_y 0.0
        foreach load $end_loads {
          lassign [eco_pin_xy $load] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        set centre_x [expr {$sum_x / [llength $end_loads]}]
        set centre_y [expr {$sum_y / [llength $end_loads]}]
        lassign [eco_pin_xy $output] register_x register_y
        set span [expr {abs($centre_x - $register_x) + abs($centre_y - $register_y)}]
        if {$span < $limit} continue

        # Nearest leaf of the same clock, ungated like the register's own
        set clock_pin [get_pins -of_objects $register -filter "lib_pin_name==CLK"]
        set root [clock_root [sta::sta_to_db_net [get_nets -of_objects $clock_pin]]]
        set leaf ""
        set leaf_span $leaf_limit
        dict for {name net} $::clock_nets {
          set driver [clock_driver $net]
          if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]] || ![has_register_sink $net]} continue
          if {[clock_root $net] ne $root} continue
          lassign [eco_pin_xy [sta::find_pin "[$driver getName]/Y"]] x y
          set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
          if {$distance < $leaf_span} {
            set leaf $net
            set leaf_span $distance
            lassign [list $x $y] leaf_x leaf_y
          }
        }
        if {$leaf eq ""} {
          puts [format "eco: relocate %s left, no leaf of its clock within %.0f um of (%.1f, %.1f)" $register_name $leaf_limit $centre_x $centre_y]
          continue
        }
        set new_x [expr {($centre_x + $leaf_x) / 2}]
        set new_y [expr {($centre_y + $leaf_y) / 2}]

        # Scan enable from a register on that leaf
        set scan_enable ""
        foreach iterm [$leaf getITerms] {
          set sink [$iterm getInst]
          if {[$iterm isInputSignal] && [regexp {^SDF} [[$sink getMaster] getName]] && [$sink findITerm SE] ne "NULL"} {
            set scan_enable [[[$sink findITerm SE] getNet] getName]
            break
          }
        }

        # Edits
        set data_pin "$register_name/D"
        set data_net [get_full_name [get_nets -of_objects [sta::find_pin $data_pin]]]
        set end_name [get_full_name $end_net]
        set output_name [get_full_name $output_net]
        set changes {}
        foreach load $end_loads {
          lappend changes [list reconnect [get_full_name $load] $output_name]
        }
        lappend changes [list reconnect [get_full_name $head] $data_net] [list reconnect $data_pin $end_name]
        if {$scan_enable ne ""} {
          lappend changes [list reconnect $register_name/SE $scan_enable]
        }
        lappend changes [list move_register $register_name [format %.2f $new_x] [format %.2f $new_y] [$leaf getName]]
        set hop [expr {int(ceil(($span + $leaf_span / 2.0) / $spacing)) - 1}]
        lappend changes [list repeat_wire $register_name/SI $master $hop]
        foreach load $scan_loads {
          lappend changes [list repeat_wire [get_full_name $load] $master $hop]
        }
        set before [get_property $endpoint slack_max]
        foreach edit $changes {
          {*}$edit
          write_edit {*}$edit
        }
        dict set moved $register_name 1
        puts [format "eco: relocate %s from (%.1f, %.1f) to (%.1f, %.1f) on %s, %d repeaters turned round, %d scan hops of %d repeaters, %s %.1f ps, now %.1f ps" \
          $register_name $register_x $register_y $new_x $new_y [$leaf getName] $chain [expr {1 + [llength $scan_loads]}] $hop \
          [lindex $entry 0] $before [get_property $endpoint slack_max]]
      }

      # Gates far from the endpoint that they feed
      # A gate whose output runs through a chain of repeaters to one far
      # endpoint is moved beside it. The chain is turned round to bring the
      # input whose driver stands nearest the chain's start, and every other
      # input is taken from the point of its own repeater chain nearest the
      # new place, with repeaters where that is still far.
      foreach entry [endpoints_below max $target] {
        set endpoint [sta::find_pin [lindex $entry 0]]
        if {$endpoint eq "NULL" || $endpoint eq ""} continue
        set path [lindex [find_timing_paths -path_delay max -to $endpoint -endpoint_path_count 1] 0]
        set points [lmap point [get_property $path points] {get_property $point pin}]
        if {[lsearch -exact [lmap point $points {get_property $point is_port}] 1] > 0} continue
        set index [expr {[llength $points] - 2}]
        set chain 0
        while {$index > 0} {
          set cell [get_cells -of_objects [lindex $points $index]]
          if {![regexp {^BUF} [get_property $cell ref_name]]} break
          if {[llength [get_pins -of_objects [get_nets -of_objects [lindex $points $index]] -filter "direction==input"]] != 1} {
            set chain 0
            break
          }
          incr chain
          incr index -2
        }
        if {$chain < 2 || $index <= 0} continue
        set output [lindex $points $index]
        set gate [get_cells -of_objects $output]
        set gate_name [get_full_name $gate]
        set output_net [get_nets -of_objects $output]
        if {[is_fixed_cell $gate] || [regexp {^(BUF|INV|HB)} [get_property $gate ref_name]] || [dict exists $moved $gate_name]} continue
        if {[llength [get_pins -of_objects $output_net -filter "direction==input"]] != 1} continue
        set head [lindex $points [expr {$index + 1}]]
        set tail_net [get_nets -of_objects [lindex $points end-1]]
        lassign [eco_pin_xy $output] gate_x gate_y
        lassign [eco_pin_xy $endpoint] new_x new_y
        set span [expr {abs($new_x - $gate_x) + abs($new_y - $gate_y)}]
        if {$span < $limit} continue

        # The input that the chain will bring
        lassign [eco_pin_xy $head] head_x head_y
        set inputs [get_pins -of_objects $gate -filter "direction==input"]
        set carried ""
        set carried_span 1e9
        foreach input $inputs {
          set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"]
          if {$driver eq ""} continue
          lassign [eco_pin_xy $driver] x y
          set distance [expr {abs($x - $head_x) + abs($y - $head_y)}]
          if {$distance < $carried_span} {
            set carried $input
            set carried_span $distance
          }
        }

        if {$carried eq ""} continue

        # Edits
        set changes [list [list reconnect [get_full_name $endpoint] [get_full_name $output_net]] \
          [list reconnect [get_full_name $head] [get_full_name [get_nets -of_objects $carried]]] \
          [list reconnect [get_full_name $carried] [get_full_name $tail_net]] \
          [list move_cell $gate_name [format %.2f $new_x] [format %.2f $new_y]]]
        foreach input $inputs {
          if {[get_full_name $input] eq [get_full_name $carried]} continue
          set net [get_nets -of_objects $input]
          set tap $net
          set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
          if {$driver eq ""} continue
          lassign [eco_pin_xy $driver] x y
          set tap_span [expr {abs($x - $new_x) + abs($y - $new_y)}]
          if {[llength [get_pins -of_objects $net -filter "direction==input"]] > 1} {
            set upper $net
            for {set step 0} {$step < 20} {incr step} {
              set driver [get_cells -of_objects [get_pins -of_objects $upper -filter "direction==output"]]
              if {![regexp {^BUF} [get_property $driver ref_name]]} break
              set upper [get_nets -of_objects [get_pins -of_objects $driver -filter "direction==input"]]
              set upper_driver [get_pins -quiet -of_objects $upper -filter "direction==output"]
              if {$upper_driver eq ""} break
              lassign [eco_pin_xy $upper_driver] x y
              if {abs($x - $new_x) + abs($y - $new_y) < $tap_span} {
                set tap $upper
                set tap_span [expr {abs($x - $new_x) + abs($y - $new_y)}]
              }
            }
          }
          if {[get_full_name $tap] ne [get_full_name $net]} {
            lappend changes [list reconnect [get_full_name $input] [get_full_name $tap]]
          }
          set hop [expr {int(ceil($tap_span / $spacing)) - 1}]
          if {$hop > 0} {
            lappend changes [list repeat_wire [get_full_name $input] $master $hop]
          }
        }
        set before [get_property $endpoint slack_max]
        foreach edit $changes {
          {*}$edit
          write_edit {*}$edit
        }
        dict set moved $gate_name 1
        puts [format "eco: relocate %s from (%.1f, %.1f) beside %s, %d repeaters turned round to bring %s, %.1f ps, now %.1f ps" \
          $gate_name $gate_x $gate_y [get_full_name $endpoint] $chain [get_full_name $carried] $before [get_property $endpoint slack_max]]
      }
      if {[dict size $moved] == $count} break
    }
    report_pass "[dict size $moved] cells moved"
  }

  skew {
    # Clock skew through the hierarchy
    # Flat timing of the seventh route after its ECO put every register pair
    # over the 100 ps limit on a clock gate. A partition's port input gate
    # stands at the root of its gated subtree, 113 to 136 ps before the
    # partition's registers at SS, and the top's bank_valid registers that
    # feed it arrive within 16 ps of those registers, as the top's tree
    # intends; the top's strip gates stand as early against the partitions'
    # pin_valid registers. A top register that launches too late gets a leaf
    # of its own, hung on its clock path above as many balance buffers as it
    # needs, and a top clock gate that captures too early gets balance
    # buffers ahead of its clock pin. The pairs and their skew are read from
    # the flat timing table of this round's database at SS (ECO_SKEW_TABLE),
    # whose clock arrival is the mean of a pin's early and late arrival; this
    # session computes the same mean.
    set target [expr {$::env(ECO_SKEW_LIMIT_PS) - $::env(ECO_SKEW_MARGIN_PS)}]
    set handle [open $::env(ECO_SKEW_TABLE)]
    set header [split [gets $handle] "\t"]
    set late [dict create]
    set early_capture [dict create]
    set capture_of [dict create]
    while {[gets $handle line] >= 0} {
      set row [dict create {*}[concat {*}[lmap key $header value [split $line "\t"] {list $key $value}]]]
      set skew [dict get $row skew_ps]
      set launch [dict get $row launch_clock_pin]
      set capture [dict get $row capture_clock_pin]
      # The worst skew at which each top register captures from a partition
      if {[dict get $row capture_side] eq "top"} {
        if {![dict exists $capture_of $capture] || $skew > [dict get $capture_of $capture]} {
          dict set capture_of $capture $skew
        }
      }
      if {$skew <= $target} continue
      if {[dict get $row launch_side] eq "top"} {
        if {![dict exists $late $launch] || $skew > [dict get $late $launch]} {
          dict set late $launch $skew
        }
      } elseif {[regexp {^ICG} [get_property [get_cells -of_objects [sta::find_pin $capture]] ref_name]]} {
        if {![dict exists $early_capture $capture] || $skew > [dict get $early_capture $capture]} {
          dict set early_capture $capture $skew
        }
      } else {
        puts [format "eco: skew %.1f ps left, %s to %s: the top register captures, not a clock gate" $skew $launch $capture]
      }
    }
    close $handle

    proc mean_arrival {pin} {
      return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }

    # Clock arrival of the table's top pins before the edits, to predict
    # each pair's skew after them
    set start_arrival [dict create]
    set handle [open $::env(ECO_SKEW_TABLE)]
    gets $handle
    set pairs [dict create]
    while {[gets $handle line] >= 0} {
      set row [dict create {*}[concat {*}[lmap key $header value [split $line "\t"] {list $key $value}]]]
      if {[dict get $row skew_ps] <= $target - 20} continue
      dict set pairs [list [dict get $row launch_clock_pin] [dict get $row capture_clock_pin]] $row
      foreach side {launch capture} {
        if {[dict get $row ${side}_side] eq "top"} {
          set name [dict get $row ${side}_clock_pin]
          dict set start_arrival $name [mean_arrival [sta::find_pin $name]]
        }
      }
    }
    close $handle
    set offset_of [dict create]

    # Nearest pin of a net to a point
    proc nearest_pin {net x y} {
      set best ""
      set best_span 1e9
      foreach pin [get_pins -of_objects $net] {
        lassign [eco_pin_xy $pin] px py
        set span [expr {abs($px - $x) + abs($py - $y)}]
        if {$span < $best_span} {
          set best $pin
          set best_span $span
        }
      }
      return $best
    }

    # The new leaf buffer of early_leaf onto another tap, in this session
    # only: the pass tries taps further up until its register comes early
    # enough, and writes the last one as its edit.
    proc early_retap {inst_name pin tap_name x y} {
      set block [ord::get_db_block]
      set inst [$block findInst $inst_name]
      set input [get_pins $inst_name/A]
      set old_tap [get_nets -of_objects $input]
      set old_cap [eco_wire_cap $old_tap]
      set new_tap [eco_lookup nets $tap_name]
      set new_cap [eco_wire_cap $new_tap]
      set iterm [sta::sta_to_db_pin $input]
      $iterm disconnect
      $iterm connect [sta::sta_to_db_net $new_tap]
      set dbu [$block getDbUnitsPerMicron]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      eco_touch $new_tap
      eco_model_lumped $old_tap $old_cap
      eco_model_lumped $new_tap $new_cap
      lassign [eco_pin_xy $pin] pin_x pin_y
      eco_model_wire [get_pins $inst_name/Y] $pin [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    }

    # Top registers that launch too late
    # Each candidate tap is the net above one more balance buffer. The new
    # buffer stands beside the tap's pin nearest to the register, and its
    # register's arrival is read with the wire models of early_leaf, plus
    # the tap's old wire delay from its driver to that pin.
    set early 0
    set old_leaves {}
    dict for {name skew} $late {
      set pin [sta::find_pin $name]
      set need [expr {$skew - $target}]
      # A register that also captures from a partition may come earlier only
      # as far as that pair allows.
      set room 1e9
      if {[dict exists $capture_of $name]} {
        set room [expr {$target - [dict get $capture_of $name]}]
      }
      set leaf [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      set leaf_cell [get_cells -of_objects $leaf]
      if {![regexp {^BUF} [get_property $leaf_cell ref_name]]} {
        puts [format "eco: skew %.1f ps left at %s: its leaf driver %s is no buffer" $skew $name [get_full_name $leaf_cell]]
        continue
      }
      set leaf_input [get_pins -of_objects $leaf_cell -filter "direction==input"]
      set arrival [mean_arrival $pin]
      # Up the clock path through buffers only, so that the register keeps
      # its gate and its polarity.
      set cell $leaf_cell
      set taps {}
      for {set level 1} {$level <= 8} {incr level} {
        set input [get_pins -of_objects $cell -filter "direction==input"]
        set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==output"]
        if {$driver eq "" || ![regexp {^BUF} [get_property [get_cells -of_objects $driver] ref_name]]} break
        set cell [get_cells -of_objects $driver]
        set upper_input [get_pins -of_objects $cell -filter "direction==input"]
        set upper_net [get_nets -of_objects $upper_input]
        set upper_driver [get_pins -of_objects $upper_net -filter "direction==output"]
        lassign [eco_pin_xy $pin] x y
        set near [nearest_pin $upper_net $x $y]
        lassign [eco_pin_xy $near] near_x near_y
        lappend taps [list $level [get_full_name $upper_net] [format %.2f $near_x] [format %.2f $near_y] \
          [expr {[mean_arrival $near] - [mean_arrival $upper_driver]}] \
          [expr {[mean_arrival $leaf_input] - [mean_arrival $upper_input]}]]
      }
      if {[llength $taps] == 0} {
        puts [format "eco: skew %.1f ps left at %s: no balance buffer above its leaf" $skew $name]
        continue
      }
      # The first try is the lowest tap that the old wires' delays allow.
      set index [llength $taps]
      incr index -1
      for {set i 0} {$i < [llength $taps]} {incr i} {
        if {[lindex $taps $i 5] >= $need} {
          set index $i
          break
        }
      }
      lappend old_leaves [get_full_name [get_nets -of_objects $pin]]
      set master $::env(ECO_SKEW_BUFFER)
      lassign [lindex $taps $index] level tap x y offset
      early_leaf $name $tap $master $x $y
      set inst_name eco_early$::eco_early_count
      set gain [expr {$arrival - [mean_arrival $pin] - $offset}]
      while {$gain < $need && $index + 1 < [llength $taps]} {
        incr index
        lassign [lindex $taps $index] level tap x y offset
        early_retap $inst_name $pin $tap $x $y
        set gain [expr {$arrival - [mean_arrival $pin] - $offset}]
      }
      if {$gain > $room && $index > 0} {
        incr index -1
        lassign [lindex $taps $index] level tap x y offset
        early_retap $inst_name $pin $tap $x $y
        set gain [expr {$arrival - [mean_arrival $pin] - $offset}]
      }
      dict set offset_of $name $offset
      write_edit early_leaf $name $tap $master $x $y
      incr early
      puts [format "eco: skew %.1f ps at %s, a leaf of its own on %s at (%s, %s), %d levels up: needs %.1f ps, gains %.1f ps with the wire models (%.1f ps on the old wires)" \
        $skew $name $tap $x $y $level $need $gain [lindex $taps $index 5]]
    }

    # Leaves that clock nothing any more
    # A leaf all of whose registers have leaves of their own goes, with each
    # balance buffer above it that fed only it.
    set removed 0
    foreach net_name [lsort -unique $old_leaves] {
      set net [get_nets -quiet $net_name]
      while {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0} {
        set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
        if {![regexp {^BUF} [get_property $driver ref_name]]} {
          puts "eco: clock net [get_full_name $net] has no load, but its driver [get_full_name $driver] is no buffer"
          break
        }
        set above [get_nets -of_objects [get_pins -of_objects $driver -filter "direction==input"]]
        set driver_name [get_full_name $driver]
        remove_clock_buffer $driver_name
        write_edit remove_clock_buffer $driver_name
        incr removed
        puts "eco: $driver_name removed, it clocked nothing"
        set net $above
      }
    }

    # Top clock gates that capture too early
    set delayed 0
    dict for {name skew} $early_capture {
      set pin [sta::find_pin $name]
      set need [expr {$skew - $target}]
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      set master $::env(ECO_SKEW_GATE_BUFFER)
      set before [mean_arrival $pin]
      set count 0
      while {[mean_arrival $pin] - $before < $need && $count < 4} {
        gate_delay $name $master
        write_edit gate_delay $name $master
        incr count
      }
      incr delayed
      puts [format "eco: skew %.1f ps at %s, %d %s ahead of it: needs %.1f ps, gains %.1f ps" \
        $skew $name $count $master $need [expr {[mean_arrival $pin] - $before}]]
    }
    # Each pair's skew after the edits, from the top pins' new arrivals
    # (the partitions' side is unchanged)
    set over 0
    dict for {key row} $pairs {
      set shift 0
      foreach side {launch capture} sign {1 -1} {
        set pin_name [dict get $row ${side}_clock_pin]
        if {[dict exists $start_arrival $pin_name]} {
          set now [mean_arrival [sta::find_pin $pin_name]]
          if {[dict exists $offset_of $pin_name]} {
            set now [expr {$now + [dict get $offset_of $pin_name]}]
          }
          set shift [expr {$shift + $sign * ($now - [dict get $start_arrival $pin_name])}]
        }
      }
      set predicted [expr {[dict get $row skew_ps] + $shift}]
      if {$predicted > $target} {
        puts [format "eco: skew %.1f ps expected after the edits (%.1f ps before), %s to %s" \
          $predicted [dict get $row skew_ps] {*}$key]
      }
      if {$predicted > $::env(ECO_SKEW_LIMIT_PS)} {
        incr over
      }
    }
    puts "eco: $over register pairs expected over $::env(ECO_SKEW_LIMIT_PS) ps after the edits"
    report_pass "$early registers on leaves of their own, $removed clock buffers removed, $delayed clock gates later"
  }

  leaves {    # Clock leaves over the slew target
    # A leaf whose registers, clock gates or macros see too slow an edge
    # gets a second buffer of the same size beside its farther half, hung on
    # the leaf net itself, so the nets above keep their wires. A leaf whose
    # sinks all lie in the far half is left to its new guides. Where the leaf
    # buffer's own input is already too slow, the buffer that drives it gets
    # the smallest stronger size that brings its net under the target first.
    set target $::env(ECO_CLOCK_SLEW_TARGET_PS)
    set split 0
    set lifted 0
    set moved_leaves 0
    set resized [dict create]
    set left {}

    # Trunk nets over the data slew limit
    # A trunk net (one that drives no register or macro) with a pin over the
    # data slew target gets the smallest stronger driver that brings it under
    # the clock slew target, or else under the data slew target, or at
    # least under the limit itself: the west trunk's first buffer read
    # 108.4 ps at SS on the seventh route, 100 um from the root, where a
    # BUFx24 root reads 99.0 ps on the old wires and none reads 90. Its net
    # keeps its trunk layers.
    foreach name [lsort [dict keys $::clock_nets]] {
      set net [dict get $::clock_nets $name]
      set driver [clock_driver $net]
      if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]] || [is_leaf_net $net]} continue
      set cell [sta::find_instance [$driver getName]]
      set sta_net [get_nets -of_objects [sta::find_pin "[$driver getName]/Y"]]
      set before [net_worst_slew $sta_net]
      if {$before <= $::env(ECO_SLEW_TARGET_PS)} continue
      set master [get_property $cell ref_name]
      set input_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
      set fixed ""
      foreach limit [list $target $::env(ECO_SLEW_TARGET_PS) $::env(ECO_SLEW_LIMIT_PS)] {
        foreach stronger [stronger_masters $master] {
          replace_cell $cell $stronger
          if {max([net_worst_slew $sta_net], [net_worst_slew $input_net]) < $limit} {
            set fixed $stronger
            break
          }
        }
        if {$fixed ne ""} break
      }
      replace_cell $cell $master
      if {$fixed eq ""} {
        puts [format "eco: trunk %s left at %.1f ps, no stronger driver brings it under %s ps" $name $before $::env(ECO_SLEW_LIMIT_PS)]
        continue
      }
      resize [get_full_name $cell] $fixed
      write_edit resize [get_full_name $cell] $fixed
      dict set resized [$driver getName] $fixed
      puts [format "eco: trunk %s, %s from %s to %s, %.1f to %.1f ps" $name [get_full_name $cell] $master $fixed \
        $before [net_worst_slew $sta_net]]
    }

    # Trunk branches over the clock slew target
    # A trunk net whose clock buffers or gates see more than the clock slew
    # target is split by place. On the seventh route a BUFx12f at the lane
    # crossbar drove twelve leaf buffers in a box of 31 x 28 um over 112 um
    # of M6 and M7, and they read 70 to 90 ps at SS; the strongest buffer
    # left them over 60 ps. The loads fall in groups of about
    # ECO_BRANCH_LOADS by k-means on their places (two to four groups). The
    # group nearest the driver stays on it, and each other group gets a
    # buffer of the driver's size, hung on the net: at the group's centroid,
    # or, for a group of one load, at the wire's midpoint, where a row lies
    # (row_site, split_site). Each net is split once a round, and the next
    # round judges the routed result: the wire models below time the new
    # wires' delay but not the slew they lose, and on this net they read
    # 34 ps where the extraction read 70 to 90. ECO_BRANCH_LOADS of 0 turns
    # the step off.
    set branches 0
    set group_loads $::env(ECO_BRANCH_LOADS)
    foreach name [expr {$group_loads > 0 ? [lsort [dict keys $::clock_nets]] : {}}] {
      set db_net [dict get $::clock_nets $name]
      set driver [clock_driver $db_net]
      if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]] || [is_leaf_net $db_net]} continue
      set net [sta::find_net $name]
      set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
      if {[llength $loads] == 0} continue
      set before [tcl::mathfunc::max {*}[lmap pin $loads {pin_slew $pin}]]
      if {$before <= $target} continue
      set master [[$driver getMaster] getName]
      lassign [eco_pin_xy [sta::find_pin "[$driver getName]/Y"]] driver_x driver_y
      set places [lmap pin $loads {eco_pin_xy $pin}]
      set count [expr {min(4, max(2, int(ceil([llength $loads] / double($group_loads)))))}]
      set count [expr {min($count, [llength $loads] + 1)}]
      # Seeds: the load farthest from the driver, then each time the load
      # farthest from the seeds so far. With one load, its group is the far
      # one and the driver keeps none.
      set centres {}
      if {[llength $loads] == 1} {
        set members [list {} [list 0]]
      } else {
        set seeds [list [list $driver_x $driver_y]]
        while {[llength $seeds] < $count} {
          set pick ""
          set pick_distance -1
          foreach place $places {
            lassign $place x y
            set nearest [tcl::mathfunc::min {*}[lmap seed $seeds {expr {abs($x - [lindex $seed 0]) + abs($y - [lindex $seed 1])}}]]
            if {$nearest > $pick_distance} {
              set pick $place
              set pick_distance $nearest
            }
          }
          lappend seeds $pick
        }
        # The first centre is the driver's group, and it stays at the driver.
        set centres $seeds
        for {set step 0} {$step < 20} {incr step} {
          set members [lrepeat $count {}]
          for {set index 0} {$index < [llength $places]} {incr index} {
            lassign [lindex $places $index] x y
            set group 0
            set group_cost 1e30
            for {set g 0} {$g < $count} {incr g} {
              lassign [lindex $centres $g] cx cy
              set cost [expr {abs($x - $cx) + abs($y - $cy)}]
              if {$cost < $group_cost} {
                set group $g
                set group_cost $cost
              }
            }
            lset members $group [concat [lindex $members $group] $index]
          }
          set moved_centres [list [lindex $centres 0]]
          for {set g 1} {$g < $count} {incr g} {
            set group [lindex $members $g]
            if {[llength $group] == 0} {
              lappend moved_centres [lindex $centres $g]
              continue
            }
            set sx 0.0
            set sy 0.0
            foreach index $group {
              lassign [lindex $places $index] x y
              set sx [expr {$sx + $x}]
              set sy [expr {$sy + $y}]
            }
            lappend moved_centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
          }
          if {$moved_centres eq $centres} break
          set centres $moved_centres
        }
      }
      set made {}
      for {set g 1} {$g < [llength $members]} {incr g} {
        set indices [lindex $members $g]
        if {[llength $indices] == 0} continue
        set far [lmap index $indices {get_full_name [lindex $loads $index]}]
        if {[llength $far] == 1} {
          set site [split_site [lindex $far 0]]
        } else {
          set site [row_site [list [lindex $centres $g]]]
        }
        if {$site eq ""} {
          lappend left [format "%s (trunk, %.1f ps, no row for a buffer of %d loads)" $name $before [llength $far]]
          continue
        }
        lassign $site x y
        branch_buffer $name $master $x $y $far
        write_edit branch_buffer $name $master $x $y $far
        incr branches
        lappend made [format "%d at (%s, %s)" [llength $far] $x $y]
      }
      if {[llength $made] > 0} {
        puts [format "eco: trunk %s, %.1f ps at SS over %d loads: %d stay on its %s, buffers for %s" $name $before [llength $loads] \
          [llength [lindex $members 0]] $master [join $made ", "]]
      }
    }

    foreach name [lsort [dict keys $::clock_nets]] {
      set net [dict get $::clock_nets $name]
      set driver [clock_driver $net]
      if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
      # A net with clock gates alone below it is trunk, which this pass
      # leaves as built.
      if {![is_leaf_net $net]} continue
      set sinks {}
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([regexp {^(SDF|DFF|ICG)} [$master getName]] || [$master isBlock])} {
          lappend sinks [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
      if {[llength $sinks] == 0} continue
      # The leaf buffer's own output counts too: the register files' buffers
      # read 65 ps at their outputs on the seventh route, and their one
      # clock pin each 48 to 55 ps.
      set output [sta::find_pin "[$driver getName]/Y"]
      set worst [tcl::mathfunc::max [pin_slew $output] {*}[lmap pin $sinks {pin_slew $pin}]]
      if {$worst <= $target} continue

      # The leaf is routed again off M2 and M3 in any case.
      lift_net [get_full_name [get_nets -of_objects [lindex $sinks 0]]]
      write_edit lift_net [get_full_name [get_nets -of_objects [lindex $sinks 0]]]
      incr lifted

      # The net above first
      set input [sta::find_pin "[$driver getName]/A"]
      set upper [clock_driver [[$driver findITerm A] getNet]]
      if {[pin_slew $input] > $target && $upper ne "NULL" && [regexp {^BUF} [[$upper getMaster] getName]] &&
          ![dict exists $resized [$upper getName]]} {
        set upper_cell [sta::find_instance [$upper getName]]
        set upper_net [get_nets -of_objects $input]
        set upper_input [get_nets -of_objects [get_pins -of_objects $upper_cell -filter "direction==input"]]
        set master [get_property $upper_cell ref_name]
        set fixed ""
        foreach stronger [stronger_masters $master] {
          replace_cell $upper_cell $stronger
          if {max([net_worst_slew $upper_net], [net_worst_slew $upper_input]) <= $target} {
            set fixed $stronger
            break
          }
        }
        replace_cell $upper_cell $master
        dict set resized [$upper getName] $fixed
        if {$fixed ne ""} {
          set upper_name [get_full_name $upper_cell]
          set arrivals [lmap pin $sinks {get_property $pin arrival_max_rise}]
          set before [net_worst_slew $upper_net]
          resize $upper_name $fixed
          write_edit resize $upper_name $fixed
          set shift [lmap pin $sinks before_arrival $arrivals {expr {[get_property $pin arrival_max_rise] - $before_arrival}}]
          puts [format "eco: clock %s from %s to %s, its net %.1f to %.1f ps, sinks of %s %.1f to %.1f ps, their clock %+.1f ps" \
            $upper_name $master $fixed $before [net_worst_slew $upper_net] $name $worst \
            [tcl::mathfunc::max {*}[lmap pin $sinks {pin_slew $pin}]] [tcl::mathfunc::max {*}$shift]]
          set worst [tcl::mathfunc::max {*}[lmap pin $sinks {pin_slew $pin}]]
          if {$worst <= $target} continue
        }
      }
      # A leaf buffer far from its registers
      # The tree can leave a leaf buffer beside its parent rather than its
      # registers: on the seventh route the lookup clock's buffer stood
      # 22 um east of its 15 registers, whose net then routed 76 um for a
      # box of 23 x 6 um. Its output read 16.3 ps at TT and its registers
      # 75.4 ps after 24.4 ps of wire, and a stronger buffer above it
      # changed them by 0.1 ps. A buffer that stands more than
      # ECO_LEAF_MOVE_UM from its registers' centroid moves there; its
      # input net grows by as much, which costs a buffer's input, not a
      # register's. Leaves with a macro sink keep their buffers, whose
      # centroid would lie inside the macro.
      lassign [eco_pin_xy [sta::find_pin "[$driver getName]/Y"]] driver_x driver_y
      set registers_only 1
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $sinks {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
          set registers_only 0
        }
        lassign [eco_pin_xy $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / [llength $sinks]}]
      set y [expr {$sum_y / [llength $sinks]}]
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$registers_only && $distance > $::env(ECO_LEAF_MOVE_UM)} {
        set buffer_name [get_full_name [sta::find_instance [$driver getName]]]
        move_cell $buffer_name [format %.2f $x] [format %.2f $y]
        write_edit move_cell $buffer_name [format %.2f $x] [format %.2f $y]
        incr moved_leaves
        puts [format "eco: leaf %s, its buffer %s moved %.1f um to its %d sinks' centroid (%.2f, %.2f), worst sink slew %.1f ps, buffer input %.1f ps" \
          $name $buffer_name $distance [llength $sinks] $x $y $worst [pin_slew $input]]
        continue
      }

      if {[pin_slew $input] > $target} {
        lappend left [format "%s (its buffer's input %.1f ps)" $name [pin_slew $input]]
        continue
      }

      # Split
      lassign [eco_pin_xy [sta::find_pin "[$driver getName]/Y"]] driver_x driver_y
      set reach 0
      foreach pin $sinks {
        lassign [eco_pin_xy $pin] x y
        set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
      }
      set far {}
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $sinks {
        lassign [eco_pin_xy $pin] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) >= $reach / 2} {
          lappend far [get_full_name $pin]
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
      }
      # Where every sink lies in the far half, a second buffer would take
      # them all, and the leaf net would then drive that buffer alone: a
      # trunk net by the trunk report's rule. The second round of the
      # seventh route's ECO did that to three register files' leaves that
      # the first round had made, and the clock-net comparison failed.
      if {[llength $far] == [llength $sinks]} {
        # Such a leaf, a register file's own buffer 8.5 um from its one
        # clock pin among them, gets the smallest stronger buffer that
        # brings its sinks under the target while its own input stays under
        # it too: on the seventh route the eight register files' buffers
        # read 65 ps at SS, and a BUFx16f 54 ps.
        set cell [sta::find_instance [$driver getName]]
        set master [get_property $cell ref_name]
        set fixed ""
        foreach stronger [stronger_masters $master] {
          replace_cell $cell $stronger
          if {[tcl::mathfunc::max [pin_slew $output] {*}[lmap pin $sinks {pin_slew $pin}]] <= $target && [pin_slew $input] <= $target} {
            set fixed $stronger
            break
          }
        }
        replace_cell $cell $master
        if {$fixed ne ""} {
          set buffer_name [get_full_name $cell]
          resize $buffer_name $fixed
          write_edit resize $buffer_name $fixed
          puts [format "eco: leaf %s, its buffer %s from %s to %s, worst slew at its output and sinks %.1f to %.1f ps, buffer input %.1f ps" \
            $name $buffer_name $master $fixed $worst [tcl::mathfunc::max [pin_slew $output] {*}[lmap pin $sinks {pin_slew $pin}]] [pin_slew $input]]
          continue
        }
        lappend left [format "%s (all %d sinks in its far half)" $name [llength $sinks]]
        continue
      }
      set x [format %.2f [expr {$sum_x / [llength $far]}]]
      set y [format %.2f [expr {$sum_y / [llength $far]}]]
      set master [[$driver getMaster] getName]
      set arrivals [lmap pin $far {get_property [sta::find_pin $pin] arrival_max_rise}]
      leaf_buffer $name $master $x $y $far
      write_edit leaf_buffer $name $master $x $y $far
      incr split
      set shift [lmap pin $far before $arrivals {expr {[get_property [sta::find_pin $pin] arrival_max_rise] - $before}}]
      puts [format "eco: leaf %s, %d of %d sinks to a %s at (%s, %s), worst sink slew %.1f to %.1f ps, their clock %+.1f to %+.1f ps" \
        $name [llength $far] [llength $sinks] $master $x $y $worst [tcl::mathfunc::max {*}[lmap pin $sinks {pin_slew $pin}]] \
        [tcl::mathfunc::min {*}$shift] [tcl::mathfunc::max {*}$shift]]
    }
    foreach entry $left {
      puts "eco: clock slew left at $entry"
    }
    report_pass "$branches trunk branches split, $split clock leaves split, $moved_leaves leaf buffers moved, [llength [lsearch -all -not -exact [dict values $resized] {}]] clock buffers stronger, $lifted leaves to be routed off M2 and M3"
  }

  setup {
    # Flavour steps
    # Every free cell on a failing path goes one flavour faster a round, with
    # the paths read in full before any swap. A round that finds nothing to
    # swap ends the loop, so an endpoint that flavours cannot mend is left.
    set target $::env(ECO_SETUP_TARGET_PS)
    set swapped 0
    for {set round 1} {$round <= 4} {incr round} {
      if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $target} break
      set count 0
      foreach name [dict keys [path_cells max $target]] {
        if {[info exists ::hold_cells($name)]} continue
        set cell [eco_lookup cells $name]
        if {[is_fixed_cell $cell]} continue
        set faster [faster_master [get_property $cell ref_name]]
        if {$faster eq ""} continue
        swap $name $faster
        write_edit swap $name $faster
        incr count
      }
      incr swapped $count
      report_pass "flavour round $round, $count cells one flavour faster"
      if {$count == 0} break
    }

    # Drive steps
    # On each endpoint still failing, every free cell of its worst path in
    # turn tries the next drive strength and keeps it where the endpoint
    # gains at least a picosecond.
    set upsized 0
    set trials 0
    foreach entry [endpoints_below max $target] {
      set endpoint [sta::find_pin [lindex $entry 0]]
      if {$endpoint eq "NULL"} continue
      set path [lindex [find_timing_paths -path_delay max -to $endpoint -endpoint_path_count 1] 0]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {[info exists ::hold_cells([get_full_name $cell])] || [is_fixed_cell $cell]} continue
        if {$trials >= $::env(ECO_RESIZE_TRIALS)} break
        set master [get_property $cell ref_name]
        set stronger [lindex [stronger_masters $master] 0]
        if {$stronger eq ""} continue
        incr trials
        set before [get_property $endpoint slack_max]
        replace_cell $cell $stronger
        if {[get_property $endpoint slack_max] < $before + 1.0} {
          replace_cell $cell $master
          continue
        }
        replace_cell $cell $master
        resize [get_full_name $cell] $stronger
        write_edit resize [get_full_name $cell] $stronger
        incr upsized
      }
    }
    report_pass "$swapped flavour steps, $upsized of $trials drive steps kept"

    # Slew of data pins
    # A net with a pin over its limit gets the smallest stronger driver that
    # brings every pin of it, and the driver's own inputs, under the target.
    # Where none does, or the driver is a register, a partition or a
    # register file, an input over the limit gets a buffer where split_site
    # finds a row. Every net with a pin over the limit is routed again with
    # its guides off M2 and M3 (lift_net), which the old wires' parasitics
    # cannot show.
    set target $::env(ECO_SLEW_TARGET_PS)
    set report $out/slew_${role}_$mode.txt
    report_check_types -max_slew -violators > $report
    set pins {}
    set handle [open $report]
    while {[gets $handle line] >= 0} {
      if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        lappend pins $name
      }
    }
    close $handle
    set tried [dict create]
    set stronger_cells [dict create]
    set resized 0
    set split 0
    set lifted 0
    set left {}
    foreach name $pins {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        lappend left $name
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [is_clock_pin $pin]} continue
      set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $drivers] != 1} {
        lappend left $name
        continue
      }
      set cell [get_cells -of_objects $drivers]
      set cell_name [get_full_name $cell]
      # The net is routed again off M2 and M3 in any case.
      if {[lsearch -exact $::eco_lifted [get_full_name $net]] < 0} {
        lift_net [get_full_name $net]
        write_edit lift_net [get_full_name $net]
        incr lifted
      }
      if {[dict exists $stronger_cells $cell_name]} continue
      set master [get_property $cell ref_name]
      if {![dict exists $tried $cell_name] && ![is_fixed_cell $cell]} {
        dict set tried $cell_name 1
        set inputs [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
        set fixed ""
        foreach stronger [stronger_masters $master] {
          replace_cell $cell $stronger
          set worst [net_worst_slew $net]
          foreach input $inputs {
            set worst [expr {max($worst, [net_worst_slew $input])}]
          }
          if {$worst <= $target} {
            set fixed $stronger
            break
          }
        }
        replace_cell $cell $master
        if {$fixed ne ""} {
          resize $cell_name $fixed
          write_edit resize $cell_name $fixed
          dict set stronger_cells $cell_name 1
          puts [format "eco: slew %s, %s from %s to %s" $name $cell_name $master $fixed]
          incr resized
          continue
        }
      }
      # A driver's own pin over the limit is cut only where its net has one load.
      set load $pin
      if {[get_property $pin direction] ne "input"} {
        set load [get_pins -quiet -of_objects $net -filter "direction==input"]
      }
      set slew [pin_slew $pin]
      if {[llength $load] != 1} {
        lappend left $name
      } elseif {$slew > $target && [set site [split_site [get_full_name $load]]] eq ""} {
        lappend left $name
        puts [format "eco: slew %s at %.1f ps left to its new guides, no row near the wire's midpoint or corners from %s" $name $slew $cell_name]
      } elseif {$slew > $target} {
        set flavour [lindex [cell_parts $master] 2]
        if {$flavour eq ""} {
          set flavour R
        }
        set buffer BUFx4f_ASAP7_75t_$flavour
        split_buffer_at [get_full_name $load] $buffer {*}$site
        write_edit split_buffer_at [get_full_name $load] $buffer {*}$site
        puts [format "eco: slew %s at %.1f ps, %s at (%s, %s) between %s and %s" $name $slew $buffer {*}$site $cell_name [get_full_name $load]]
        incr split
      }
    }
    if {[llength $left] > 0} {
      puts "eco: slew left at [join $left { }]"
    }
    report_pass "$resized drivers stronger, $split wires cut, $lifted nets to be routed off M2 and M3"

    # Setup slack of the endpoints that later hold buffers may slow down
    foreach entry [endpoints_below max 150] {
      write_edit setup_slack {*}$entry
    }
  }

  hold {
    # Hold buffers
    # A register input under the target gets buffers in front of it, one at
    # a time and at most four. An input of a partition or register file gets
    # them halfway along its wire instead, since a buffer at the macro's
    # origin could stand far from the pin. A buffer starts in RVT and goes a flavour
    # faster while the setup slack at SS would not cover it. At SS in the
    # functional mode that slack is read here; elsewhere it is the setup
    # pass's figure less the buffers' cost, which at SS aged is about four
    # times what a buffer gains at FF and about what it gains at SS.
    #
    # Two kinds of endpoint get a wider target. A register file's input:
    # its clock comes from a leaf that the leaves pass may split, and the
    # split's new wire, which the old parasitics leave out, made one such
    # clock 12 ps later once routed and left -0.1 ps at FF. An endpoint
    # whose hold path starts at a partition's pin: flat timing reads a
    # partition's registers with the top's wire on their pins and put five
    # such paths 2.8 ps below what the partition's timing view gives.
    set base_target $::env(ECO_HOLD_TARGET_PS)
    set wide_target [expr {$base_target + $::env(ECO_HOLD_EXTRA_PS)}]
    set setup_target $::env(ECO_SETUP_TARGET_PS)
    set cost_factor [expr {$role eq "fast" ? 4.0 : 1.2}]
    set buffers 0
    set left {}
    foreach entry [endpoints_below min $wide_target] {
      lassign $entry name slack
      set pin [sta::find_pin $name]
      set target $base_target
      if {$pin ne "NULL" && ![get_property $pin is_port]} {
        set path [lindex [find_timing_paths -path_delay min -to $pin -endpoint_path_count 1] 0]
        set start [get_property $path startpoint]
        foreach end [list $pin $start] {
          if {$end ne "" && ![get_property $end is_port] &&
              [[[sta::sta_to_db_inst [get_cells -of_objects $end]] getMaster] isBlock]} {
            set target $wide_target
          }
        }
      }
      if {$slack >= $target} continue
      set insert ""
      if {$pin ne "NULL" && [get_property $pin direction] eq "input"} {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]] && [lsearch -exact {D SI} [get_property $pin lib_pin_name]] >= 0} {
          set insert hold_buffer
        } elseif {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
          set insert split_buffer
        }
      }
      if {$insert eq ""} {
        lappend left [format "%s %.1f" $name $slack]
        continue
      }
      set setup 1e9
      if {[info exists ::setup_slacks($name)]} {
        set setup $::setup_slacks($name)
      }
      set masters {}
      while {[llength $masters] < 4 && [get_property $pin slack_min] < $target} {
        set before [get_property $pin slack_min]
        $insert $name $::env(ECO_HOLD_BUFFER)
        set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
        set master $::env(ECO_HOLD_BUFFER)
        while {1} {
          set gain [expr {[get_property $pin slack_min] - $before}]
          if {$role eq "slow" && $mode eq "func"} {
            set left_setup [get_property $pin slack_max]
          } else {
            set left_setup [expr {$setup - $cost_factor * $gain}]
          }
          set faster [faster_master $master]
          if {$left_setup >= $setup_target || $faster eq ""} break
          set master $faster
          replace_cell $buffer $master
        }
        set setup $left_setup
        write_edit $insert $name $master
        lappend masters $master
        incr buffers
        if {$setup < $setup_target} break
      }
      set setup_text [expr {$setup < 150 ? [format "about %.1f ps" $setup] : "over 150 ps"}]
      puts [format "eco: hold %s %.1f ps, now %.1f ps, setup at SS %s, %s" $name $slack \
        [get_property $pin slack_min] $setup_text [join $masters ", "]]
      if {[get_property $pin slack_min] < 0} {
        lappend left [format "%s %.1f" $name [get_property $pin slack_min]]
      }
    }
    foreach entry $left {
      puts "eco: hold left at $entry ps"
    }
    report_pass "$buffers hold buffers"
  }

  check {
    # Every edit, on the parasitics of the old wires
    # The check fails where an endpoint misses after the edits that passed
    # on the routed database, or misses by more than it did. What the ECO
    # cannot mend is listed and left.
    report_pass "all edits"
    set prefix $out/check_${role}_$mode
    report_checks -path_delay max -group_path_count 10 > $prefix.setup.txt
    report_checks -path_delay min -group_path_count 10 > $prefix.hold.txt
    report_check_types -max_slew -max_capacitance -violators > $prefix.electrical.txt
    set worse 0
    foreach delay {max min} check {setup hold} {
      foreach entry [endpoints_below $delay 0] {
        lassign $entry name slack
        if {[dict exists $routed_misses $delay,$name] && $slack >= [dict get $routed_misses $delay,$name] - 0.5} {
          puts [format "eco: %s left at %s %.1f ps" $check $name $slack]
        } else {
          puts [format "eco: %s worse after the edits at %s %.1f ps" $check $name $slack]
          incr worse
        }
      }
    }
    # Clock arrival that the edits moved, by the leaf the sink hangs on now
    set shifts [dict create]
    dict for {name entry} [clock_sink_arrivals] {
      lassign $entry after leaf
      if {![dict exists $sink_arrivals $name]} continue
      # A sink that no clock reaches in this mode has no finite arrival.
      if {[catch {expr {$after - [lindex [dict get $sink_arrivals $name] 0]}} shift]} continue
      if {abs($shift) >= 1.0} {
        dict lappend shifts $leaf $shift
      }
    }
    dict for {leaf values} $shifts {
      puts [format "eco: clock arrival moved at %d sinks of %s, %+.1f to %+.1f ps" [llength $values] $leaf \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    set clock_worst 0
    foreach name [dict keys $::clock_nets] {
      foreach iterm [[dict get $::clock_nets $name] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || !([regexp {^(SDF|DFF|ICG)} [$master getName]] || [$master isBlock])} continue
        set clock_worst [expr {max($clock_worst, [pin_slew [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]])}]
      }
    }
    puts [format "eco: worst clock sink slew %.1f ps" $clock_worst]
    if {$worse > 0} {
      error "eco: $role $mode has $worse endpoints worse after the edits"
    }
  }

  default {
    error "eco: no pass $pass"
  }
}
close $edits
