# Loads that the ECO hung on a register's output, fed from the path's first buffer
#
# The crossing stage's loop step gives a path that runs out and comes back
# a copy of its far driver at the near end, fed from the nearest point on
# the path that carries the same signal. On the clean build that point was
# the output of the reset register u_reset_control.g_bank[0].stages[0], an
# SDFHx1: the copy, an INVx8, took its output from 1.9 fF to 6.6 fF, its
# slew at SS from 31.7 to 77.7 ps and its delay from 56.5 to 81.6 ps. The
# register's other paths, through the far inverter to seven clock gates and
# a credit register, lost 33.6 ps by the first buffer after it, and the
# routed top missed setup at SS by 25.6 ps on six of them, where the
# crossing pass's wire models had read +7.1 ps.
#
# For each endpoint below the setup target at SS, this pass reads the worst
# path. Where the path leaves a register's output into a buffer, every
# other load of that output that belongs to a cell the ECO added (its name
# begins with eco_) moves to the buffer's output, which carries the same
# signal. The register then drives what it drove before the ECO, and the
# moved cell's path, which has hundreds of picoseconds to spare, takes the
# buffer's delay. Both nets get wire models from their new loads
# (crossing_model_nets), and the setup and hold passes, the checks and the
# route follow, as in a round.
#
# It runs the check pass of eco.tcl first, which loads the database, the
# parasitics and the constraints as every pass does, and defines the
# procedures used here.

set feed_flow [file dirname [file normalize [info script]]]
set ::env(ECO_PASS) check
source $feed_flow/eco.tcl
set pass feed
source $feed_flow/eco_crossing_edits.tcl
set edits [open $out/feed_${role}_$mode.tcl w]
write_edit source $feed_flow/eco_crossing_edits.tcl

proc is_register {cell} {
  return [regexp {^(SDF|DFF)} [get_property $cell ref_name]]
}

set moved 0
set seen {}
foreach entry [endpoints_below max $::env(ECO_SETUP_TARGET_PS)] {
  set endpoint [sta::find_pin [lindex $entry 0]]
  if {$endpoint eq "NULL" || $endpoint eq ""} continue
  set path [lindex [find_timing_paths -path_delay max -to $endpoint -endpoint_path_count 1] 0]
  set points [lmap point [get_property $path points] {get_property $point pin}]
  # The launch register's output and the next cell's input and output
  set start -1
  for {set i 0} {$i < [llength $points] - 2} {incr i} {
    set pin [lindex $points $i]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    if {[is_register [get_cells -of_objects $pin]]} {
      set start $i
    }
    break
  }
  if {$start < 0} continue
  set output [lindex $points $start]
  set next_input [lindex $points [expr {$start + 1}]]
  set next_output [lindex $points [expr {$start + 2}]]
  set buffer [get_cells -of_objects $next_input]
  if {![regexp {^BUF} [get_property $buffer ref_name]] || [get_property $next_output direction] ne "output"} continue
  set source_net [get_nets -of_objects $output]
  set source_name [get_full_name $source_net]
  if {[lsearch -exact $seen $source_name] >= 0} continue
  lappend seen $source_name
  set target_name [get_full_name [get_nets -of_objects $next_output]]
  set loads {}
  foreach load [get_pins -of_objects $source_net -filter "direction==input"] {
    if {[get_full_name $load] eq [get_full_name $next_input]} continue
    if {[string match eco_* [get_full_name [get_cells -of_objects $load]]]} {
      lappend loads [get_full_name $load]
    }
  }
  if {[llength $loads] == 0} continue
  set before [get_property $path slack]
  foreach load $loads {
    reconnect $load $target_name
    write_edit reconnect $load $target_name
    incr moved
  }
  crossing_model_nets $source_name $target_name
  write_edit crossing_model_nets $source_name $target_name
  puts [format "eco: feed at %s %.1f ps: %s moved from %s (%s) to %s (%s); now %.1f ps" \
    [get_full_name $endpoint] $before [join $loads {, }] $source_name [get_property [get_cells -of_objects $output] ref_name] \
    $target_name [get_full_name $buffer] \
    [get_property [lindex [find_timing_paths -path_delay max -to $endpoint] 0] slack]]
}
close $edits
report_pass "$moved loads moved off a register's output"
