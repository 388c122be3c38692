# Placed-design timing and area at the aged slow corner
# Environment: REPORT_ODB, REPORT_SDC, REPORT_OUT, SLOW_LIB_FILES, PLATFORM_DIR.

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(REPORT_OUT)
file mkdir $out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing
set report [open $out/place_report.txt w]
puts $report "mode func, corner SS with aged derates, placement parasitics"
puts $report "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $report "setup_violators [sta::endpoint_violation_count max]"
puts $report "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $report "hold_violators [sta::endpoint_violation_count min]"

# Area
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flavours [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
  if {[string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
puts $report "placed_cells $cells"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "core_area_um2 [format %.1f $core_area]"
puts $report "utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
dict for {flavour count} $flavours {
  puts $report "flavour_${flavour}_pct [format %.1f [expr {100.0 * $count / $cells}]]"
}
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $out/place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $out/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place_electrical.txt
write_def $out/placed.def
