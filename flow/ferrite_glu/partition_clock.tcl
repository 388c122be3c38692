# Clock pins of the lane-bank SRAMs and of the partitions

# The lane-bank SRAMs come off the clock net before the tree is built and
# are hung on the register tree afterwards (attach_macro_clocks). The
# partitions stay on the net: the tree builder gives them a macro tree and
# delays the register tree by their insertion delay, which it reads from the
# max_clock_tree_path arcs of their Liberty views.
proc detach_sram_clocks {} {
  global macro_clock_pins
  set macro_clock_pins {}
  set partitions 0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set partition [expr {[$master getName] in $::env(CTS_PARTITIONS)}]
    set found 0
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {![get_property $pin is_clock]} continue
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      incr found
      if {$partition} {
        if {[$iterm getNet] eq "NULL"} {
          error "partition_clock: [$inst getName] has its clock pin open"
        }
        continue
      }
      lappend macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
    if {$found == 0} {
      error "partition_clock: no clock pin found on [$inst getName]"
    }
    incr partitions $partition
  }
  if {$partitions == 0} {
    error "partition_clock: no instance of $::env(CTS_PARTITIONS)"
  }
  puts "partition_clock: [llength $macro_clock_pins] SRAM clock pins detached, $partitions partitions kept on the tree"
}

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
