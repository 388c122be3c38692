# Timing ECO on the routed top, one corner and mode a session
# Each pass times the routed database as sign-off does, with the edits of the
# passes before it, and writes its own edits. eco_route.tcl then makes them
# all in the routed database.

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb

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
# part of the tree. No pass edits a cell on such a net, since the tree and
# its trunk stay exactly as they were built.
set block [ord::get_db_block]
set clock_nets [dict create]
set pending [lmap port {clk_core pclk} {[$block findBTerm $port] getNet}]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] 1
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

proc is_clock_pin {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  return [dict exists $::clock_nets [[$iterm getNet] getName]]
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
source $::env(BANK_FLOW)/eco_edits.tcl
foreach file $::env(ECO_EDITS) {
  source $out/$file
}
if {[llength $::env(ECO_EDITS)] > 0} {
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
    # register file, an input over the limit gets a buffer halfway to its
    # driver.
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
      } elseif {$slew > $target} {
        set flavour [lindex [cell_parts $master] 2]
        if {$flavour eq ""} {
          set flavour R
        }
        set buffer BUFx4f_ASAP7_75t_$flavour
        split_buffer [get_full_name $load] $buffer
        write_edit split_buffer [get_full_name $load] $buffer
        puts [format "eco: slew %s at %.1f ps, %s halfway from %s to %s" $name $slew $buffer $cell_name [get_full_name $load]]
        incr split
      }
    }
    if {[llength $left] > 0} {
      puts "eco: slew left at [join $left { }]"
    }
    report_pass "$resized drivers stronger, $split wires cut"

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
    set target $::env(ECO_HOLD_TARGET_PS)
    set setup_target $::env(ECO_SETUP_TARGET_PS)
    set cost_factor [expr {$role eq "fast" ? 4.0 : 1.2}]
    set buffers 0
    set left {}
    foreach entry [endpoints_below min $target] {
      lassign $entry name slack
      set pin [sta::find_pin $name]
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
    if {$worse > 0} {
      error "eco: $role $mode has $worse endpoints worse after the edits"
    }
  }

  default {
    error "eco: no pass $pass"
  }
}
close $edits
