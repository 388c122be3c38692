# Port skew estimate of the partition, a report and not a check
# Clock arrivals of the registers at SS on placement parasitics, with the
# trunk layers' resistance as in the flow, and the port registers' worst
# distance from the mean of all registers, midway between early and late
# arrival, as sign-off measures port skew. Port registers are those on a
# timed path from an input other than the clocks and scan ports, or to an
# output. It serves to compare clock trees before routing; sign-off's
# figure on the routed partition is the one that counts.

foreach name {SKEW_ODB SKEW_LIBS SKEW_SDC PLATFORM_DIR GRADE_DIR CLOCK_TRUNK_LAYERS} {
  if {![info exists ::env($name)]} {
    error "port_skew_estimate: $name is not set"
  }
}
foreach lib $::env(SKEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SKEW_ODB)
set ::env(SIGNOFF_ROLE) slow
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow common layer_rc.tcl]
read_sdc $::env(SKEW_SDC)
estimate_parasitics -placement
report_checks -path_delay max -format end > /dev/null

set mids [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "port_skew_estimate: no clock arrival at [get_full_name $pin]"
  }
  dict set mids [get_full_name $cell] [expr {($early + $late) / 2.0}]
}
if {[dict size $mids] == 0} {
  error "port_skew_estimate: no register"
}
set arrivals [dict values $mids]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(scan|clk)}]
set ports {}
foreach path [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 1e6] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    lappend ports [get_full_name [get_cells -of_objects $pin]]
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 1e6] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} {
    lappend ports [get_full_name [get_cells -of_objects $pin]]
  }
}
set worst 0.0
set worst_cell ""
set count 0
foreach cell [lsort -unique $ports] {
  if {![dict exists $mids $cell]} continue
  incr count
  set distance [expr {abs([dict get $mids $cell] - $mean)}]
  if {$distance > $worst} {
    set worst $distance
    set worst_cell $cell
  }
}
if {$count == 0} {
  error "port_skew_estimate: no port register"
}
puts [format "port_skew_estimate: %d registers, mean %.1f ps (%.1f to %.1f); %d port registers, worst %.1f ps from the mean at %s" \
  [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $count $worst $worst_cell]
