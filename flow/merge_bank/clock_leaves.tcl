# Clock tree corrections between the tree builder and the wire split

proc clock_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# The clock gate above a buffer, or the port, and the buffers in between
proc clock_domain {inst} {
  set depth 0
  while {1} {
    set driver [clock_driver [[$inst findITerm A] getNet]]
    if {$driver eq "NULL"} {
      return [list port $depth]
    }
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
      return [list [$driver getName] $depth]
    }
    set inst $driver
    incr depth
  }
}

proc is_leaf_buffer {inst} {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [clock_output_net $inst]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc distance_um {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / 1000.0}]
}

# Leaf buffers onto the nearest branch buffer of their clock domain
proc move_far_leaves {limit_um} {
  set leaves {}
  set branches [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_leaf_buffer $inst]} continue
    set driver [clock_driver [[$inst findITerm A] getNet]]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    lappend leaves [list $inst $driver]
    dict set branches [$driver getName] [list $driver [clock_domain $driver]]
  }
  set moved 0
  foreach pair $leaves {
    lassign $pair leaf driver
    set span [distance_um $leaf $driver]
    if {$span <= $limit_um} continue
    set domain [lindex [dict get $branches [$driver getName]] 1]
    set best ""
    set best_span $span
    dict for {name entry} $branches {
      lassign $entry branch branch_domain
      if {$branch_domain ne $domain} continue
      set candidate_span [distance_um $leaf $branch]
      if {$candidate_span < $best_span} {
        set best $branch
        set best_span $candidate_span
      }
    }
    if {$best eq "" || $best_span > $limit_um} continue
    set input [$leaf findITerm A]
    $input disconnect
    $input connect [clock_output_net $best]
    puts [format "clock_leaves: %s from %s (%.1f um) to %s (%.1f um)" [$leaf getName] [$driver getName] $span \
      [$best getName] $best_span]
    incr moved
  }
  puts "clock_leaves: $moved leaf buffers moved to nearer branches"
}

# Registers onto the nearest leaf buffer of their clock domain
proc move_far_sinks {limit_um} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_leaf_buffer $inst]} {
      dict set leaves [$inst getName] [list $inst [lindex [clock_domain $inst] 0]]
    }
  }
  set moved 0
  dict for {name entry} $leaves {
    lassign $entry leaf domain
    foreach iterm [[clock_output_net $leaf] getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {![regexp {^(SDF|DFF)} [[$sink getMaster] getName]]} continue
      set span [distance_um $sink $leaf]
      if {$span <= $limit_um} continue
      set best ""
      set best_span $span
      dict for {other other_entry} $leaves {
        lassign $other_entry candidate candidate_domain
        if {$candidate_domain ne $domain} continue
        set candidate_span [distance_um $sink $candidate]
        if {$candidate_span < $best_span} {
          set best $candidate
          set best_span $candidate_span
        }
      }
      if {$best eq "" || $best_span > $limit_um} continue
      $iterm disconnect
      $iterm connect [clock_output_net $best]
      puts [format "clock_leaves: %s from %s (%.1f um) to %s (%.1f um)" [$sink getName] $name $span \
        [$best getName] $best_span]
      incr moved
    }
  }
  puts "clock_leaves: $moved registers moved to nearer leaf buffers"
}

# A pair of clock gates far apart gets a second buffer, a copy of the one
# that drives both, beside the farther gate.
proc split_far_gates {limit_um} {
  set block [ord::get_db_block]
  set count 0
  foreach driver [$block getInsts] {
    if {![regexp {^BUF} [[$driver getMaster] getName]]} continue
    set net [clock_output_net $driver]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set gates {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
        lappend gates $iterm
      } else {
        incr others
      }
    }
    if {$others > 0 || [llength $gates] != 2} continue
    lassign $gates first second
    set span [distance_um [$first getInst] [$second getInst]]
    if {$span <= $limit_um} continue
    set far $second
    if {[distance_um [$first getInst] $driver] > [distance_um [$second getInst] $driver]} {
      set far $first
    }
    set copy [odb::dbInst_create $block [$driver getMaster] "clkbuf_gate_$count"]
    set copy_net [odb::dbNet_create $block "clknet_gate_$count"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    $far disconnect
    $far connect $copy_net
    $copy setLocation {*}[[$far getInst] getLocation]
    $copy setPlacementStatus PLACED
    puts [format "clock_leaves: gates %s and %s %.1f um apart, %s now drives %s" [[$first getInst] getName] \
      [[$second getInst] getName] $span [$copy getName] [[$far getInst] getName]]
    incr count
  }
  puts "clock_leaves: $count pairs of clock gates split"
}

# Clock slew
# The SDC limits clock paths to 60 ps. On the routed partition one BUFx12f
# drove 16 leaf buffers on clknet_2_0_0_clk_core, and the farthest of them
# read 64.6 ps at SS; clkbuf_macro_2, a BUFx12f that drives the two 25 fF
# clock pins of a register file, read 62.7 ps at its output. Placement
# parasitics, with the trunk layers' resistance, read 63.8 and 63.0 ps on
# these nets. A tree buffer whose net reads more than CLOCK_SLEW_TARGET_PS at
# SS takes the next size of CLOCK_SLEW_BUFFERS, and the tree is judged again,
# for at most four rounds. A copy of the driver for half of the loads was
# tried instead: its new load on the net above and the loads it made earlier
# took the port registers' worst skew at SS from 57.4 to 73.9 ps after the
# tree's repair, while the stronger sizes moved it by 0.3 ps on the tree.
proc clock_pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc clock_net_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [sta::find_net [$net getName]]] {
    set worst [expr {max($worst, [clock_pin_slew $pin])}]
  }
  return $worst
}

proc repair_clock_slew {target_ps sizes} {
  set block [ord::get_db_block]
  set resized 0
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set over {}
    set read {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [clock_driver $net]
      if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
      set worst [clock_net_worst_slew $net]
      lappend read [list [$net getName] $worst]
      if {$worst > $target_ps} {
        lappend over [list $net $driver $worst]
      }
    }
    foreach entry [lrange [lsort -real -decreasing -index 1 $read] 0 4] {
      puts [format "clock_slew: round %d, %s %.1f ps" $round {*}$entry]
    }
    puts "clock_slew: round $round, [llength $over] clock nets over $target_ps ps at SS on placement parasitics"
    set changed 0
    foreach entry $over {
      lassign $entry net driver worst
      set master [[$driver getMaster] getName]
      set next [lindex $sizes [expr {[lsearch -exact $sizes $master] + 1}]]
      if {$next eq ""} {
        puts [format "clock_slew: %s %.1f ps, left: %s is the strongest size" [$net getName] $worst $master]
        continue
      }
      $driver swapMaster [[ord::get_db] findMaster $next]
      puts [format "clock_slew: %s %.1f ps, %s from %s to %s" [$net getName] $worst [$driver getName] $master $next]
      incr resized
      incr changed
    }
    if {$changed == 0} {
      break
    }
  }
  puts "clock_slew: $resized clock buffer sizes changed"
}
