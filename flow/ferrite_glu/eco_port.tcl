# Port registers brought back inside the port skew window at SS
#
# Sign-off asks that the registers at the block's ports lie within 62.5 ps
# of their mean clock arrival. On the clean build the top failed it at SS
# alone (69.1 ps; 41.9 ps at TT and 31.2 ps at FF): 126 registers of the
# router's response port, u_rsp_input, arrived up to 69.1 ps before the
# mean, after the ECO's first two rounds had made their clock 27 to 53 ps
# earlier (the first round's branch step split both of its trunk nets for
# slew). No pass of the ECO judged port skew.
#
# This pass reads the port registers at SS: the registers that a timing
# path from a data input port reaches, and those from which one reaches a
# data output port. Each port register that lies more than ECO_PORT_SKEW_PS
# less ECO_PORT_MARGIN_PS before their mean is traced up its clock to its
# clock gate. Each such gate gets balance buffers ahead of its clock pin
# (gate_delay, as the skew round delays a gate) until its early port
# registers lie inside that window, as long as its latest port register
# stays inside the window's other side; a port register under no gate, or
# still early, gets them ahead of its leaf buffer instead. The registers
# below the gate or leaf move with it, so the paths among them keep their
# slack; the paths into and out of them move, and the setup and hold
# passes after this one judge them. Arrivals are the late rise arrivals of
# this session, so the mean lies later than sign-off's; the distances are
# what the pass compares.
#
# It runs the check pass of eco.tcl first, which loads the database, the
# parasitics and the constraints as every pass does, and defines the
# procedures used here.

set port_flow [file dirname [file normalize [info script]]]
set ::env(ECO_PASS) check
source $port_flow/eco.tcl
set pass port
set edits [open $out/port_${role}_$mode.tcl w]

set limit $::env(ECO_PORT_SKEW_PS)
set margin $::env(ECO_PORT_MARGIN_PS)
set master $::env(ECO_SKEW_GATE_BUFFER)

proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc is_register {cell} {
  return [regexp {^(SDF|DFF)} [get_property $cell ref_name]]
}

# Clock pins of the port registers
set port_clocks [dict create]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(scan_|rst_|presetn)} [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  if {[get_property $endpoint is_port]} continue
  set cell [get_cells -of_objects $endpoint]
  if {[is_register $cell]} {
    dict set port_clocks [get_full_name $cell]/CLK [get_name [get_property $path endpoint_clock]]
  }
}
foreach port [all_outputs] {
  if {[regexp {^scan_} [get_full_name $port]]} continue
  foreach path [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 16 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    set cell [get_cells -of_objects $start]
    if {[is_register $cell]} {
      dict set port_clocks [get_full_name $cell]/CLK [get_name [get_property $path startpoint_clock]]
    }
  }
}

# Mean clock arrival of each clock's port registers, how many lie further
# than the limit from it, and the worst distance
proc port_spread {clock} {
  set arrivals {}
  dict for {name port_clock} $::port_clocks {
    if {$port_clock eq $clock} {
      lappend arrivals [clock_arrival [sta::find_pin $name]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set over 0
  set worst 0
  foreach arrival $arrivals {
    set deviation [expr {abs($arrival - $mean)}]
    if {$deviation > $::limit} {
      incr over
    }
    set worst [expr {max($worst, $deviation)}]
  }
  return [list $mean $over $worst [llength $arrivals]]
}

# The pass judges the core clock, whose port window is the limit; the APB
# clock's is its period's share (sign-off reads 0.5 ns for pclk).
set clock clk_core
lassign [port_spread $clock] mean over worst count
puts [format "eco: port %s: %d port registers, mean clock arrival %.1f ps, %d over %.1f ps from it, worst %.1f ps" \
  $clock $count $mean $over $limit $worst]
# Balance buffers ahead of PIN, a clock gate's or a leaf buffer's clock
# input, until the port registers NAMES below it lie inside the window.
# A balance buffer adds about 20 ps at SS; the next one goes in only while
# the latest of them would stay inside the window with the step the last
# one gave.
proc delay_group {label pin names} {
  set arrivals [lmap name $names {clock_arrival [sta::find_pin $name]}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set count 0
  set step 20.0
  while {$earliest < $::low && $latest + $step <= $::high && $count < 4} {
    set before $earliest
    gate_delay $pin $::master
    write_edit gate_delay $pin $::master
    incr count
    set arrivals [lmap name $names {clock_arrival [sta::find_pin $name]}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set step [expr {$earliest - $before}]
  }
  puts [format "eco: port registers below %s: %d of them, %d %s ahead of %s, earliest now %.1f ps, latest %.1f ps (window %.1f to %.1f ps)" \
    $label [llength $names] $count $::master $pin $earliest $latest $::low $::high]
  return $count
}

# The window that the edits aim at, from the port registers' mean now
proc port_window {} {
  lassign [port_spread $::clock] ::mean
  set ::low [expr {$::mean - $::limit + $::margin}]
  set ::high [expr {$::mean + $::limit - $::margin}]
}

# The early port registers by the clock gate above them first, so that a
# gated subtree moves as one; then those still early, or under no gate,
# by their leaf buffer.
port_window
set gates [dict create]
dict for {name port_clock} $port_clocks {
  if {$port_clock ne $clock} continue
  set pin [sta::find_pin $name]
  set gate [clock_root [sta::sta_to_db_net [get_nets -of_objects $pin]]]
  dict lappend gates $gate $name
}
set delayed 0
dict for {gate names} $gates {
  set earliest [tcl::mathfunc::min {*}[lmap name $names {clock_arrival [sta::find_pin $name]}]]
  if {$earliest >= $mean - $limit} continue
  set gate_cell [sta::find_instance $gate]
  if {$gate_cell eq "NULL" || $gate_cell eq "" || ![regexp {^ICG} [get_property $gate_cell ref_name]]} continue
  if {[delay_group $gate $gate/CLK $names] > 0} {
    incr delayed
  }
}
# The gates' registers moved the mean; the leaves are judged against the
# new one.
port_window
set leaves [dict create]
dict for {name port_clock} $port_clocks {
  if {$port_clock ne $clock} continue
  set pin [sta::find_pin $name]
  if {[clock_arrival $pin] >= $mean - $limit} continue
  set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
  if {![regexp {^BUF} [get_property $leaf ref_name]]} {
    puts [format "eco: port register %s at %.1f ps left, its clock driver %s is no buffer" $name [clock_arrival $pin] [get_full_name $leaf]]
    continue
  }
  dict set leaves [get_full_name $leaf] 1
}
foreach leaf [dict keys $leaves] {
  set leaf_net [get_nets -of_objects [get_pins -of_objects [sta::find_instance $leaf] -filter "direction==output"]]
  set names {}
  foreach load [get_pins -of_objects $leaf_net -filter "direction==input"] {
    set name [get_full_name $load]
    if {[dict exists $port_clocks $name] && [dict get $port_clocks $name] eq $clock} {
      lappend names $name
    }
  }
  set input [get_pins -of_objects [sta::find_instance $leaf] -filter "direction==input"]
  if {[delay_group $leaf [get_full_name $input] $names] > 0} {
    incr delayed
  }
}
close $edits
lassign [port_spread $clock] mean over worst count
dict for {name port_clock} $port_clocks {
  if {$port_clock ne $clock} continue
  set arrival [clock_arrival [sta::find_pin $name]]
  if {abs($arrival - $mean) > $limit} {
    puts [format "eco: port register %s left at %.1f ps" $name $arrival]
  }
}
puts [format "eco: port %s after the edits, mean clock arrival %.1f ps, %d over %.1f ps from it, worst %.1f ps" \
  $clock $mean $over $limit $worst]
report_pass "$delayed clock gates and leaves later for port skew"
