# Clock pins of the lane-bank SRAMs and of the partitions
# Both come off the clock net before the tree is built. The SRAMs are hung on
# the register tree afterwards (attach_macro_clocks), and each partition at
# the tap that brings its registers to the top registers' mean arrival
# (attach_partition_clocks), by the max_clock_tree_path arcs of its view.

# Insertion delay of a view's clock pin, in the view's time unit, as
# {min max}, each the mean of rise and fall. The view is scanned line by line,
# because a regular expression over the whole file takes minutes.
proc view_insertion_delay {view pin} {
  set channel [open $view]
  set lines [split [read $channel] "\n"]
  close $channel
  set inside 0
  set kind ""
  set values {}
  set delays [dict create]
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
      if {$inside} break
      set inside [expr {$name eq $pin}]
      continue
    }
    if {!$inside} continue
    if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> kind]} {
      set values {}
    } elseif {$kind ne "" && [regexp {values\("([-0-9.eE+]+)"\)} $line -> value]} {
      lappend values $value
      if {[llength $values] == 2} {
        dict set delays $kind [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
        set kind ""
      }
    }
  }
  foreach kind {min max} {
    if {![dict exists $delays $kind]} {
      error "partition_clock: $view gives no ${kind}_clock_tree_path on $pin"
    }
  }
  return [list [dict get $delays min] [dict get $delays max]]
}

# Partition clock pins
# The partitions come off the net with the SRAMs, so that the tree builder
# sees only the top's registers and clock gates, and each partition is hung
# on the finished tree at the tap where its own registers come nearest the
# mean arrival of the top's.
proc split_partition_clocks {} {
  global macro_clock_pins partition_clock_pins
  set block [ord::get_db_block]
  set partition_clock_pins {}
  set srams {}
  foreach entry $macro_clock_pins {
    set master [[[$block findInst [lindex $entry 0]] getMaster] getName]
    if {$master in $::env(CTS_PARTITIONS)} {
      lappend partition_clock_pins $entry
    } else {
      lappend srams $entry
    }
  }
  set macro_clock_pins $srams
  if {[llength $partition_clock_pins] == 0} {
    error "partition_clock: no instance of $::env(CTS_PARTITIONS)"
  }
  puts "partition_clock: [llength $partition_clock_pins] partition and [llength $srams] SRAM clock pins detached"
}

proc top_mean_arrival {} {
  set late {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell ref_name] in $::env(CTS_PARTITIONS)} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend late $arrival
    }
  }
  if {[llength $late] == 0} {
    error "partition_clock: no timed top register on clk_core"
  }
  return [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
}

proc pin_arrival {inst_name pin_name} {
  set arrival [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "partition_clock: no arrival at $inst_name/$pin_name"
  }
  return $arrival
}

proc attach_partition_clocks {} {
  global partition_clock_pins
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]

  # own buffer beside the nearest ungated leaf buffer
  set placed {}
  set count 0
  foreach entry $partition_clock_pins {
    lassign $entry inst_name pin_name port_net_name
    set port_net [$block findNet $port_net_name]
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach net [$block getNets] {
      if {![ungated_leaf $net $port_net]} continue
      lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "partition_clock: no ungated leaf for $inst_name"
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set own [odb::dbInst_create $block $buffer "clkbuf_partition_$count"]
    set net [odb::dbNet_create $block "clknet_partition_$count"]
    $net setSigType CLOCK
    [$own findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$own findITerm Y] connect $net
    $iterm connect $net
    $own setLocation {*}[$leaf_buffer getLocation]
    $own setPlacementStatus PLACED
    lappend placed [list $inst_name $pin_name $own]
    incr count
  }

  # Tap: the net up the tree whose arrival puts the partition's registers
  # nearest the top registers' mean, at the slow corner. The delay from the
  # tap to the pin grows with the wire to a far tap, so the choice is made
  # again from the new delay until it stays.
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set mean [top_mean_arrival]
    set changed 0
    foreach item $placed {
      lassign $item inst_name pin_name own
      set master [[[$block findInst $inst_name] getMaster] getName]
      lassign [view_insertion_delay $::env(BANK_VIEWS)/${master}_ss.lib clk_core] inside_early inside_late
      set input [$own findITerm A]
      set current [$input getNet]
      set current_driver [$current getFirstOutput]
      set through [expr {[pin_arrival $inst_name $pin_name]
        - [pin_arrival [[$current_driver getInst] getName] [[$current_driver getMTerm] getName]]}]
      set net $current
      set best $net
      set best_error 1e9
      for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        if {![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} break
        set tap_arrival [pin_arrival [[$driver getInst] getName] [[$driver getMTerm] getName]]
        set error [expr {abs($tap_arrival + $through + $inside_late - $mean)}]
        if {$error < $best_error} {
          set best $net
          set best_error $error
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if {$best ne $current} {
        $input connect $best
        incr changed
      }
      puts [format "partition_clock: round %d, %s fed from %s, predicted skew to the top mean %.1f ps" \
        $round $inst_name [$best getName] $best_error]
    }
    if {$changed == 0} break
  }

  estimate_parasitics -placement
  set mean [top_mean_arrival]
  foreach item $placed {
    lassign $item inst_name pin_name own
    set master [[[$block findInst $inst_name] getMaster] getName]
    lassign [view_insertion_delay $::env(BANK_VIEWS)/${master}_ss.lib clk_core] inside_early inside_late
    puts [format "partition_clock: %s registers %.1f ps after the top mean at SS" \
      $inst_name [expr {[pin_arrival $inst_name $pin_name] + $inside_late - $mean}]]
  }
}
