# ferrite_glu constraints, in ps and fF

# Sign-off names the mode. The flow reads this file without one and then gets
# the functional clocks with scan_en and scan_mode left free, so that the
# shift paths are repaired for hold along with the functional ones.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set role $::env(SIGNOFF_ROLE)
}

# Clocks
set clk_period 1250
set apb_period 10000
if {$mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk_core -period $clk_period [get_ports clk_core]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Modes
if {$mode eq "func"} {
  # Functional mode holds both scan controls low.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}
if {$mode eq "shift"} {
  # Scan shift holds both scan controls high.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# Constant entry bit
# At 28 entries the partition drives bit 5 of req_entry from a tie cell, so its
# timing views have no arc from that pin and the top's register behind it would
# count as unconstrained. The case analysis states the constant.
set_case_analysis 0 [get_pins {u_bank*/req_entry[5]}]

# Derates
# SS is timed aged: 5% OCV with 4% aging on top of the late cell delay. The
# SRAMs have a typical view only, so they get 10% and the same aging.
set cell_late 1.05
set sram_late 1.10
if {$role eq "slow"} {
  set cell_late 1.092
  set sram_late 1.144
}
set_timing_derate -late -cell_delay $cell_late
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay $sram_late [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]

# Electrical limits
set_max_transition 100 [current_design]
set_max_transition 60 -clock_path [all_clocks]

# Drive and load
# Timing views leave the clock ports undriven, because write_timing_model
# would count their driver into every arc.
if {[info exists ::env(LEVEL_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port groups
set core_inputs [get_ports {vc_idx_valid vc_idx_data* vc_idx_slot* vc_idx_window* vc_idx_beat* vc_vec_ready}]
set core_outputs [get_ports {vc_idx_ready vc_vec_valid vc_vec_data* vc_vec_slot* vc_vec_beat* vc_vec_error*}]
set router_inputs [get_ports {rt_req_ready rt_rsp_valid rt_rsp_tag* rt_rsp_data*}]
set router_outputs [get_ports {rt_req_valid rt_req_node* rt_req_line* rt_req_tag* rt_rsp_ready}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set scan_controls [get_ports {scan_en scan_mode}]
set core_chains {}
for {set chain 0} {$chain < 111} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]
set apb_scan_in [get_ports {scan_in[111]}]
set apb_scan_out [get_ports {scan_out[111]}]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set apb [at_mean_arrival pclk]

# Vector core link, west edge
set west 560
if {$mode eq "shift"} {
  set west [expr {0.4 * $clk_period}]
}
set_input_delay {*}$core -max $west $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $west $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Router link, east edge
set east 625
if {$mode eq "shift"} {
  set east [expr {0.4 * $clk_period}]
}
set_input_delay {*}$core -max $east $router_inputs
set_input_delay {*}$core -min 0 $router_inputs
set_output_delay {*}$core -max $east $router_outputs
set_output_delay {*}$core -min 0 $router_outputs

# APB, south edge
set south [expr {0.5 * $apb_period}]
if {$mode eq "shift"} {
  set south [expr {0.4 * $apb_period}]
}
set_input_delay {*}$apb -max $south $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max $south $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan ports
# Chain 111 holds the pclk registers and every other chain clk_core ones, so
# that no chain changes clock and each port is timed on its own chain's clock.
set scan [expr {0.4 * $clk_period}]
set apb_scan [expr {0.4 * $apb_period}]
set_input_delay {*}$core -max $scan $scan_controls
set_input_delay {*}$core -min 0 $scan_controls
if {$mode eq "flow"} {
  # Both sign-off modes hold scan_en and scan_mode by case analysis, and the
  # tester changes them only while both clocks are stopped (Ferrite-GLU
  # integration, Scan). The flow leaves them free so that it repairs the shift
  # paths too, but no path from them is timed: repair had put hold buffers on
  # every scan enable pin (16,934 buffers at the clock tree stage,
  # runs/top_first_route.rst).
  set_false_path -from $scan_controls
}
set_input_delay {*}$core -max $scan $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max $apb_scan $apb_scan_in
set_input_delay {*}$apb -min 0 $apb_scan_in
set_output_delay {*}$apb -max $apb_scan $apb_scan_out
set_output_delay {*}$apb -min 0 $apb_scan_out

# Resets
if {$mode eq "shift"} {
  # The tester drives both resets on its own shift clock, so in shift they
  # are timed as ordinary inputs of the domain that each one resets.
  set_input_delay {*}$core -max $scan [get_ports rst_core_n]
  set_input_delay {*}$core -min 0 [get_ports rst_core_n]
  set_input_delay {*}$apb -max $apb_scan [get_ports presetn]
  set_input_delay {*}$apb -min 0 [get_ports presetn]
} else {
  # Both resets are asserted asynchronously. presetn reaches only its
  # sync_2ff, and rst_core_n also the gates that hold the core and router
  # handshakes inactive. The bound keeps those wires within one core period,
  # and hold has no meaning for them.
  set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_core_n presetn}]
  set_false_path -hold -from [get_ports {rst_core_n presetn}]
}

# Crossings between clk_core and pclk
# Every path between the two clocks ends in a sync_2ff first stage or in a
# register that is loaded only after such a synchronizer has toggled. One core
# period bounds the skew between the bits of a held word, and hold is
# meaningless between asynchronous clocks.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
