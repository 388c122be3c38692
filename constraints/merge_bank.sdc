# merge_bank, in ps and fF

source /opt/signoff/sdc.tcl

# Every pattern must name a port, so that a renamed port stops the run.
proc bank_ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched [get_ports -quiet $pattern]
    if {[llength $matched] == 0} {
      error "merge_bank.sdc: no port matches $pattern"
    }
    lappend found {*}$matched
  }
  return $found
}

# Mode and corner
# Sign-off names the mode and the corner role. The flow names neither: it
# times the functional clock with scan_en and scan_mode left free, so that
# the scan shift paths get hold repair, and it takes the aged slow derates.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set role $::env(SIGNOFF_ROLE)
}
if {$mode ni {flow func shift}} {
  error "merge_bank.sdc: unknown mode $mode"
}

# clk_core
set period 1250
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name clk_core -period $period [bank_ports clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk_core]
}

# Test mode
if {$mode eq "func"} {
  # Functional mode: the scan multiplexers and clock-gate test enables are off.
  set_case_analysis 0 [bank_ports {scan_en scan_mode}]
}
if {$mode eq "shift"} {
  # Scan shift: every flop loads its scan input and every clock gate is open.
  set_case_analysis 1 [bank_ports {scan_en scan_mode}]
}

# Transition limits
set_max_transition 100 [current_design]
set_max_transition -clock_path 60 [get_clocks clk_core]

# Derates
set grade_dir build/grade
if {[info exists ::env(GRADE_DIR)]} {
  set grade_dir $::env(GRADE_DIR)
}
source $grade_dir/derate.tcl
grade_derate $role

# Port drive and load
# Timing views leave the clock port undriven, because write_timing_model
# would count its driver into every arc.
if {[info exists ::env(LEVEL_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# The partition keeps 25% of the period between a pin and its register, so
# the outside takes the other 75% on every port, in both modes.
set outside [at_mean_arrival clk_core]
set budget [expr {0.75 * $period}]

# Reset
set_input_delay {*}$outside -max $budget [bank_ports rst_n]
set_input_delay {*}$outside -min 0 [bank_ports rst_n]

# Lookup interface, south
set lookup_in [bank_ports {lookup_valid* lookup_tag* lookup_waiter*}]
set_input_delay {*}$outside -max $budget $lookup_in
set_input_delay {*}$outside -min 0 $lookup_in
set_output_delay {*}$outside -max $budget [bank_ports lookup_credit*]
set_output_delay {*}$outside -min 0 [bank_ports lookup_credit*]

# Drain interface, south
set drain_out [bank_ports {drain_valid* drain_data* drain_slot* drain_element*}]
set_output_delay {*}$outside -max $budget $drain_out
set_output_delay {*}$outside -min 0 $drain_out
set_input_delay {*}$outside -max $budget [bank_ports drain_credit]
set_input_delay {*}$outside -min 0 [bank_ports drain_credit]

# Request interface, north
set request_out [bank_ports {req_valid req_node* req_line* req_entry*}]
set_output_delay {*}$outside -max $budget $request_out
set_output_delay {*}$outside -min 0 $request_out
set_input_delay {*}$outside -max $budget [bank_ports req_credit]
set_input_delay {*}$outside -min 0 [bank_ports req_credit]

# Response interface, north
set response_in [bank_ports {rsp_valid rsp_entry* rsp_data*}]
set_input_delay {*}$outside -max $budget $response_in
set_input_delay {*}$outside -min 0 $response_in
set_output_delay {*}$outside -max $budget [bank_ports rsp_stray]
set_output_delay {*}$outside -min 0 [bank_ports rsp_stray]

# Scan, south
set_input_delay {*}$outside -max $budget [bank_ports scan_in*]
set_input_delay {*}$outside -min 0 [bank_ports scan_in*]
set_output_delay {*}$outside -max $budget [bank_ports scan_out*]
set_output_delay {*}$outside -min 0 [bank_ports scan_out*]
if {$mode eq "flow"} {
  # Every sign-off mode holds scan_en and scan_mode constant. The flow times
  # them only so that repair sees the shift paths, and gives their fanout
  # trees the whole period because they change only between shift and capture.
  set_input_delay {*}$outside 0 [bank_ports {scan_en scan_mode}]
}
