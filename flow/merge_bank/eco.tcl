# Timing ECO on the routed partition, one corner and mode a session
# Each pass times the routed database as sign-off does, with the edits of
# the passes before it, and writes its own edits. eco_route.tcl then makes
# them all in the routed database.

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb

# Constraints and parasitics as sign-off reads them
# The SDC picks the register that its port budgets count from by the
# clock arrivals it finds, so the parasitics must be read before it. With
# the SDC read first, on no parasitics, it took a lookup FIFO register 10 ps
# early at FF and every response chain then missed hold (273 endpoints at
# -25.0 ps against 4 at -8.8 ps), which the earlier ECO mended by swaps.
set role $::env(ECO_ROLE)
set pass $::env(ECO_PASS)
set out $::env(ECO_OUT)
set ::env(SIGNOFF_ROLE) $role
set ::env(SIGNOFF_MODE) $::env(ECO_MODE)
set ::clock_tree_built 1
read_spef $out/original.spef
read_sdc $::env(LEVEL_SDC)
read_spef $out/original.spef

# Edits of the earlier passes
source $::env(BANK_FLOW)/eco_edits.tcl
foreach file $::env(ECO_EDITS) {
  source $out/$file
}
set edits [open $out/$pass.tcl w]

proc report_pass {label} {
  global role pass
  puts [format "eco: %s %s, %s: setup WNS %.1f ps (%d), hold WNS %.1f ps (%d), slew pins %d" $pass $role $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count]]
}
report_pass "before"

# Flavours, slowest first
set flavours {R L SL}

proc flavour_of {master} {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    return ""
  }
  return $flavour
}

proc endpoints_below {check target} {
  set found {}
  foreach path [find_timing_paths -path_delay $check -group_path_count 2000 -endpoint_path_count 1 -slack_max $target] {
    lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $found
}

# Cells whose flavour or size the passes leave alone
proc is_fixed_cell {cell} {
  set master [get_property $cell ref_name]
  return [regexp {^(SDF|DFF|DHL|DLL|ICG|TAP|fake)} $master]
}

switch $pass {
  chains {
    # Response port chains
    # eco_ports.tcl timed each chain at SS alone and at FF alone, from
    # every cell in SLVT step by step to every cell in RVT. A chain takes
    # the step with the best of its two slacks.
    proc read_chains {file} {
      set table [dict create]
      set handle [open $file]
      while {[gets $handle line] >= 0} {
        lassign $line port step slack masters
        dict set table $port $step [list $slack $masters]
      }
      close $handle
      return $table
    }
    set setup_table [read_chains $out/chains_slow.txt]
    set hold_table [read_chains $out/chains_fast.txt]
    foreach port [dict keys $setup_table] {
      set best ""
      dict for {step entry} [dict get $setup_table $port] {
        set setup [lindex $entry 0]
        set hold [lindex [dict get $hold_table $port $step] 0]
        if {$best eq "" || min($setup, $hold) > min($best_setup, $best_hold)} {
          lassign [list $step $setup $hold] best best_setup best_hold
        }
      }
      foreach pair [split [lindex [dict get $setup_table $port $best] 1] ,] {
        lassign [split $pair =] name master
        if {[get_property [eco_lookup cells $name] ref_name] ne $master} {
          puts $edits [list swap $name $master]
          swap $name $master
        }
        puts $edits [list chain_cell $name]
      }
    }
    puts "eco: [dict size $setup_table] response chains"

    # Cells on hold paths at FF, with their worst slack
    # The setup pass at SS cannot see what a faster cell does to hold, so
    # it leaves a cell alone where hold at FF is close.
    set guard [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 30] {
      set slack [get_property $path slack]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $guard $name] || [dict get $guard $name] > $slack} {
          dict set guard $name $slack
        }
      }
    }
    dict for {name slack} $guard {
      puts $edits [list hold_cell $name [format %.1f $slack]]
    }
    puts "eco: [dict size $guard] cells on hold paths under 30 ps at FF"
  }

  port {
    # Port skew by flavour
    # Sign-off measures each port register's clock arrival at SS, midway
    # between early and late, against the mean of all registers, and allows
    # 62.5 ps. The route can leave a group of port registers beyond it, as
    # it left the response line registers under nine leaves of
    # clk_core_regs up to 63.8 ps late in one build. Each round takes the port
    # register farthest from the mean and walks its clock path from the leaf
    # up; the first buffer whose next faster flavour brings the worst
    # distance down by 0.1 ps or more keeps it. A flavour keeps the outline
    # and pins, so no clock wire changes. The rounds stop under
    # ECO_PORT_SKEW_TARGET_PS, or when no buffer on the path helps.
    set target $::env(ECO_PORT_SKEW_TARGET_PS)
    set registers {}
    foreach pin [all_registers -clock_pins] {
      if {![get_property [get_cells -of_objects $pin] is_memory]} {
        lappend registers $pin
      }
    }
    set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(scan|clk)}]
    set port_cells [dict create]
    foreach path [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 1e6] {
      set pin [get_property $path endpoint]
      if {![get_property $pin is_port]} {
        dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 1e6] {
      set pin [get_property $path startpoint]
      if {![get_property $pin is_port]} {
        dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
    set port_pins {}
    foreach pin $registers {
      if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
        lappend port_pins $pin
      }
    }
    if {[llength $port_pins] == 0} {
      error "eco: no port register"
    }
    proc clock_mid {pin} {
      return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
    # The worst distance from the mean and its register pin
    proc port_worst {registers port_pins} {
      set sum 0.0
      foreach pin $registers {
        set sum [expr {$sum + [clock_mid $pin]}]
      }
      set mean [expr {$sum / [llength $registers]}]
      set worst -1
      foreach pin $port_pins {
        set distance [expr {abs([clock_mid $pin] - $mean)}]
        if {$distance > $worst} {
          lassign [list $distance $pin] worst worst_pin
        }
      }
      return [list $worst $worst_pin $mean]
    }
    lassign [port_worst $registers $port_pins] worst worst_pin mean
    puts [format "eco: port skew at SS %.1f ps at %s, mean %.1f ps, %d port registers" $worst \
      [get_full_name $worst_pin] $mean [llength $port_pins]]
    set count 0
    for {set round 0} {$round < 40 && $worst > $target} {incr round} {
      set kept ""
      set net [get_nets -of_objects $worst_pin]
      while {$kept eq ""} {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![regexp {^BUF} $master]} break
        set index [lsearch -exact $flavours [flavour_of $master]]
        set faster ""
        if {$index >= 0 && $index < [llength $flavours] - 1} {
          regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_[lindex $flavours [expr {$index + 1}]]" faster
          set new [[ord::get_db] findMaster $faster]
          if {$new eq "NULL" || [$new getWidth] != [[[ord::get_db] findMaster $master] getWidth]} {
            set faster ""
          }
        }
        if {$faster ne ""} {
          set name [get_full_name $cell]
          swap $name $faster
          set after [lindex [port_worst $registers $port_pins] 0]
          if {$after <= $worst - 0.1} {
            puts $edits [list swap $name $faster]
            puts [format "eco: port skew, %s %s to %s, %.1f to %.1f ps" $name $master $faster $worst $after]
            set kept $name
            incr count
          } else {
            swap $name $master
          }
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
      }
      if {$kept eq ""} {
        puts [format "eco: port skew %.1f ps at %s, no buffer on its clock path helps" $worst [get_full_name $worst_pin]]
        break
      }
      lassign [port_worst $registers $port_pins] worst worst_pin mean
    }
    report_pass [format "%d clock buffers one flavour faster, port skew %.1f ps at %s" $count $worst [get_full_name $worst_pin]]
  }

  setup {
    # Setup by flavour
    # A cell on a failing path goes one flavour faster a round. The paths
    # are read in full before any swap, since a swap frees them.
    set target $::env(ECO_SETUP_TARGET_PS)
    set swapped 0
    for {set round 0} {$round < 8 && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $target} {incr round} {
      set names [dict create]
      foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $target] {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {![get_property $pin is_port]} {
            dict set names [get_full_name [get_cells -of_objects $pin]] 1
          }
        }
      }
      set count 0
      foreach name [dict keys $names] {
        if {[info exists ::chain_cells($name)]} continue
        if {[info exists ::hold_cells($name)] && $::hold_cells($name) < $::env(ECO_HOLD_GUARD_PS)} continue
        set cell [eco_lookup cells $name]
        if {[is_fixed_cell $cell]} continue
        set master [get_property $cell ref_name]
        set index [lsearch -exact $flavours [flavour_of $master]]
        if {$index < 0 || $index == [llength $flavours] - 1} continue
        regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_[lindex $flavours [expr {$index + 1}]]" faster
        if {[[ord::get_db] findMaster $faster] eq "NULL"} continue
        swap $name $faster
        puts $edits [list swap $name $faster]
        incr count
      }
      incr swapped $count
      report_pass "setup round $round, $count cells one flavour faster"
      if {$count == 0} break
    }

    # Slew by drive strength
    # Each pin over the target gets a stronger driver of the same function
    # and flavour, the smallest that brings every pin of the net under it.
    # Clock nets are left out, since the tree stays as it was built.
    set target $::env(ECO_SLEW_TARGET_PS)
    set_max_transition $target [current_design]
    set report $out/${pass}_slew.txt
    report_check_types -max_slew -violators > $report
    set handle [open $report]
    set pins {}
    while {[gets $handle line] >= 0} {
      if {[regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit] && $limit == $target} {
        lappend pins $name
      }
    }
    close $handle
    set resized 0
    set done [dict create]
    set split 0
    foreach name $pins {
      if {[get_property [eco_lookup pins $name] is_port]} {
        set net [eco_lookup nets $name]
      } else {
        set net [get_nets -of_objects [eco_lookup pins $name]]
      }
      set drivers {}
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        if {![get_property $driver is_port]} {
          lappend drivers $driver
        }
      }
      if {[llength $drivers] != 1} {
        puts "eco: slew at $name has no cell driving it"
        continue
      }
      set cell [get_cells -of_objects $drivers]
      set cell_name [get_full_name $cell]
      if {[dict exists $done $cell_name] || [is_fixed_cell $cell]} continue
      dict set done $cell_name 1
      set master [get_property $cell ref_name]
      if {![regexp {^([A-Za-z0-9]+?)x([0-9p]+f?)_ASAP7_75t_(L|R|SL)$} $master -> function size flavour]} continue
      set width [[[ord::get_db] findMaster $master] getWidth]
      set candidates {}
      foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
          set candidate_name [$candidate getName]
          if {[regexp "^${function}x(\[0-9\]+f?)_ASAP7_75t_$flavour\$" $candidate_name] && [$candidate getWidth] > $width} {
            lappend candidates [list [$candidate getWidth] $candidate_name]
          }
        }
      }
      set fixed 0
      set worst [list 0 0]
      set inputs [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
      foreach candidate [lsort -integer -index 0 $candidates] {
        set candidate_name [lindex $candidate 1]
        replace_cell $cell $candidate_name
        set worst [list 0 0]
        foreach side {0 1} nets [list $net $inputs] {
          foreach load [concat [get_pins -of_objects $nets] [get_ports -quiet -of_objects $nets]] {
            lset worst $side [expr {max([lindex $worst $side], [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
          }
        }
        if {max([lindex $worst 0], [lindex $worst 1]) <= $target} {
          set fixed 1
          break
        }
      }
      replace_cell $cell $master

      # A wire that no driver can carry is cut in half by a buffer of the
      # driver's flavour, when the pin is over the target itself. The route
      # after the ECO changes the wires that it judges: a pin left at 99.7 ps
      # here read 100.1 ps once routed. A buffer for that pin alone left its
      # neighbour, the net's other load, on the whole wire at 102.8 ps.
      if {!$fixed} {
        set pin [eco_lookup pins $name]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        puts [format "eco: no stronger %s fixes %s (%.1f ps), the strongest leaves %.1f ps on its net" \
          $function $name $slew [lindex $worst 0]]
        set cut [expr {$slew > $target && [get_property $pin direction] eq "input"}]

        # A pin that no cut serves, such as an output port, takes the
        # strongest driver when that keeps its net within the limit.
        if {!$cut && [llength $candidates] > 0 && max([lindex $worst 0], [lindex $worst 1]) <= 100} {
          resize $cell_name $candidate_name
          puts $edits [list resize $cell_name $candidate_name]
          puts [format "eco: %s %s to %s, the strongest, %.1f ps on its net and %.1f ps at its input" $name $master \
            $candidate_name {*}$worst]
          incr resized
          continue
        }
        if {$cut} {
          # The buffer takes every load of the net that is over the target,
          # so that no such load keeps the whole wire.
          set loads {}
          foreach other $pins {
            set other_pin [eco_lookup pins $other]
            if {![get_property $other_pin is_port] && [get_property $other_pin direction] eq "input" &&
                [get_full_name [get_nets -of_objects $other_pin]] eq [get_full_name $net]} {
              lappend loads $other
            }
          }
          set buffer BUFx4f_ASAP7_75t_$flavour
          split_buffer $loads $buffer
          puts $edits [list split_buffer $loads $buffer]
          incr split

          # The driver keeps the old wire's parasitics until the route, so
          # it gets the buffer's strength as well.
          if {$function eq "BUF" && $width < [[[ord::get_db] findMaster $buffer] getWidth]} {
            resize $cell_name $buffer
            puts $edits [list resize $cell_name $buffer]
          }
        }
        continue
      }
      resize $cell_name $candidate_name
      puts $edits [list resize $cell_name $candidate_name]
      puts [format "eco: %s %s to %s, %.1f ps on its net and %.1f ps at its input" $name $master $candidate_name {*}$worst]
      incr resized
    }
    set_max_transition 100 [current_design]
    report_pass "$swapped cells swapped, $resized drivers resized, $split wires cut"

    # Setup slack of the endpoints that the hold pass may slow down
    foreach entry [endpoints_below max 150] {
      puts $edits [list setup_slack {*}$entry]
    }
  }

  hold {
    # Hold buffers
    # Each endpoint under the target gets buffers in front of its data pin,
    # one at a time, until it reaches the target. A buffer starts in RVT
    # and goes a flavour faster while the setup slack that the setup pass
    # left at SS would not cover it. A buffer costs about four times as much
    # at SS aged as it gains at FF, as the response chains' steps showed.
    set target $::env(ECO_HOLD_TARGET_PS)
    set setup_target $::env(ECO_SETUP_TARGET_PS)
    set buffers 0
    foreach entry [endpoints_below min $target] {
      lassign $entry name slack
      set pin [eco_lookup pins $name]
      if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        error "eco: hold miss at $name ($slack ps), which is no register input"
      }
      set setup 1e9
      if {[info exists ::setup_slacks($name)]} {
        set setup $::setup_slacks($name)
      }
      set masters {}
      for {set count 0} {$count < 3 && [get_property $pin slack_min] < $target} {incr count} {
        set before [get_property $pin slack_min]
        hold_buffer $name $::env(ECO_HOLD_BUFFER)
        set net [get_nets -of_objects $pin]
        set buffer [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
        set master $::env(ECO_HOLD_BUFFER)
        foreach flavour [lrange $flavours 1 end] {
          set cost [expr {4 * ([get_property $pin slack_min] - $before)}]
          if {$setup - $cost >= $setup_target} break
          regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$flavour" master
          replace_cell $buffer $master
        }
        set setup [expr {$setup - 4 * ([get_property $pin slack_min] - $before)}]
        puts $edits [list hold_buffer $name $master]
        lappend masters $master
        incr buffers
      }
      puts [format "eco: %s hold %.1f ps, now %.1f ps, setup at SS about %.1f ps, %s" $name $slack \
        [get_property $pin slack_min] $setup [join $masters ", "]]
    }
    report_pass "$buffers hold buffers"
  }

  check {
    # Targets after every edit, on the parasitics of the old wires
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    report_pass "all edits"
    report_checks -path_delay max -group_path_count 5 > $out/check_${role}_$::env(ECO_MODE).setup.txt
    report_checks -path_delay min -group_path_count 5 > $out/check_${role}_$::env(ECO_MODE).hold.txt
    report_check_types -max_slew -max_capacitance -violators > $out/check_${role}_$::env(ECO_MODE).electrical.txt
    if {$setup < 0 || $hold < $::env(ECO_CHECK_HOLD_PS)} {
      error "eco: $role $::env(ECO_MODE) misses timing after the edits"
    }
  }

  default {
    error "eco: no pass $pass"
  }
}
close $edits
