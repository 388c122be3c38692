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
} message]} {
  slew_fail $message
}

# Clock network pins
# STA marks every pin that the clock reaches, through buffers, inverters
# and clock gates, down to the register and macro clock pins.
set limit $::env(SLEW_LIMIT_PS)
set pins {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_clock]} {
    lappend pins $pin
  }
}
# Ports have no is_clock property, so the clock ports come from the clocks.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend pins $source
  }
}
if {[llength $pins] == 0} {
  slew_fail "no clock pin found"
}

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
puts $report [format "%-8s %-6s clock_pins %6d worst_slew_ps %6.1f at %s over_%s_ps %d" \
  $::env(SLEW_ROLE) $::env(SLEW_MODE) [llength $pins] $worst $worst_pin $limit [llength $over]]
foreach entry [lsort -real -decreasing -index 1 $over] {
  puts $report [format "  %-60s %6.1f" {*}$entry]
}
close $report
puts [string trimright [read [open $::env(SLEW_REPORT)]]]

if {[llength $over] > 0} {
  slew_fail "[llength $over] clock pins over $limit ps at $::env(SLEW_ROLE) $::env(SLEW_MODE), worst [format %.1f $worst] ps"
}
puts "PASS clock slew: [llength $pins] clock pins at most [format %.1f $worst] ps at $::env(SLEW_ROLE) $::env(SLEW_MODE)"
