# Routed timing of one corner and mode, from extracted parasitics

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)

# Constraints and parasitics
# The SDC sets port loads, so the SPEF is read again after it.
set role $::env(TIMING_ROLE)
set mode $::env(TIMING_MODE)
set ::env(SIGNOFF_ROLE) $role
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_spef $::env(TIMING_SPEF)
read_sdc $::env(TIMING_SDC)
read_spef $::env(TIMING_SPEF)

# Summary
set out $::env(TIMING_OUT)
set summary [open $out/summary_${role}_$mode.txt w]
set slack_format {%-8s %-6s setup_wns_ps %7.1f setup_tns_ps %9.1f setup_violators %4d hold_wns_ps %7.1f hold_tns_ps %8.1f hold_violators %4d}
puts $summary [format $slack_format $role $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::endpoint_violation_count max] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
  [sta::endpoint_violation_count min]]
close $summary

# Paths and limits
set prefix $out/${role}_$mode
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $prefix.setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $prefix.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt
report_clock_skew > $prefix.skew.txt
report_clock_latency > $prefix.latency.txt
