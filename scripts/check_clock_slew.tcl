# Slew at every pin of the clock tree, one corner and mode per session
# Environment: SLEW_LIBS, SLEW_ODB, SLEW_SPEF, SLEW_SDC, SLEW_ROLE, SLEW_MODE,
# SLEW_LIMIT_PS, SLEW_REPORT. A missing input or an empty tree fails.

proc slew_fail {message} {
  puts "FAIL clock slew: $message"
  exit 1
}

foreach name {SLEW_LIBS SLEW_ODB SLEW_SPEF SLEW_SDC SLEW_ROLE SLEW_MODE SLEW_LIMIT_PS SLEW_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    slew_fail "$name is not set"
  }
}
foreach file [concat $::env(SLEW_LIBS) $::env(SLEW_ODB) $::env(SLEW_SPEF) $::env(SLEW_SDC)] {
  if {![file exists $file]} {
    slew_fail "no file $file"
  }
}

if {[catch {
  foreach lib $::env(SLEW_LIBS) {
    read_liberty $lib
  }
  read_db $::env(SLEW_ODB)
  set ::env(SIGNOFF_ROLE) $::env(SLEW_ROLE)
  set ::env(SIGNOFF_MODE) $::env(SLEW_MODE)
  set ::clock_tree_built 1
  read_spef $::env(SLEW_SPEF)
  read_sdc $::env(SLEW_SDC)
  read_spef $::env(SLEW_SPEF)
  sta::find_logic_constants
} message]} {
  slew_fail $message
}

# Clock tree
# OpenSTA's is_clock marks only the clock pins of registers, gates and
# macros, so the tree is found by walking the netlist. From each clock source
# the walk takes every pin on the nets that the clock reaches and goes on
# through combinational arcs (buffers, inverters, muxes and a gate's CLK to
# GCLK) that case analysis leaves enabled. Registers, SRAMs and partitions end it.
set pins {}
set buffer_pins 0
array set seen {}
if {[catch {
  foreach clock [all_clocks] {
    set drivers [get_property $clock sources]
    while {[llength $drivers] > 0} {
      set drivers [lassign $drivers driver]
      set connected [$driver connected_pin_iterator]
      while {[$connected has_next]} {
        set pin [$connected next]
        if {[$pin is_hierarchical] || [info exists seen($pin)]} {
          continue
        }
        set seen($pin) 1
        lappend pins $pin
        if {[$pin is_top_level_port]} {
          continue
        }

        set instance [$pin instance]
        if {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
          incr buffer_pins
        }
        if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock] || [$pin is_driver]} {
          continue
        }
        foreach edge [concat {*}[get_timing_edges -from $pin]] {
          if {[$edge role] eq "combinational" && ![$edge is_disabled_constant] && ![$edge is_disabled_constraint]} {
            lappend drivers [$edge to_pin]
          }
        }
      }
      $connected finish
    }
  }
} message]} {
  slew_fail $message
}
if {[llength $pins] == 0} {
  slew_fail "no clock pin found"
}

set limit $::env(SLEW_LIMIT_PS)
set worst 0.0
set worst_pin ""
set over {}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double $slew]} {
    slew_fail "no slew at [get_full_name $pin]"
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    lappend over [list [get_full_name $pin] $slew]
  }
}

set report [open $::env(SLEW_REPORT) w]
puts $report [format "%-8s %-6s clock_pins %6d worst_slew_ps %6.1f at %s over_%s_ps %d buffer_pins %d" \
  $::env(SLEW_ROLE) $::env(SLEW_MODE) [llength $pins] $worst $worst_pin $limit [llength $over] $buffer_pins]
foreach entry [lsort -real -decreasing -index 1 $over] {
  puts $report [format "  %-60s %6.1f" {*}$entry]
}
close $report
puts [string trimright [read [open $::env(SLEW_REPORT)]]]

if {[llength $over] > 0} {
  slew_fail "[llength $over] clock pins over $limit ps at $::env(SLEW_ROLE) $::env(SLEW_MODE), worst [format %.1f $worst] ps"
}
puts "PASS clock slew: [llength $pins] clock pins at most [format %.1f $worst] ps at $::env(SLEW_ROLE) $::env(SLEW_MODE)"
