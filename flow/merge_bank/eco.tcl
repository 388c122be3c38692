# Timing ECO on the routed partition
# It repairs slew, setup and hold from extracted parasitics of the routed
# layout, moves only new and resized cells, and routes again the nets whose
# pins changed.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set out $::env(ECO_OUT)
set block [ord::get_db_block]

# Extracted parasitics at every corner
proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_summary {file} {
  set report [open $file w]
  foreach corner $::env(CORNERS) {
    puts $report [format "%-5s setup_wns_ps %7.1f setup_tns_ps %9.1f hold_wns_ps %7.1f hold_tns_ps %8.1f" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  puts $report "setup_violators [sta::endpoint_violation_count max]"
  puts $report "hold_violators [sta::endpoint_violation_count min]"
  puts $report "slew_violators [sta::max_slew_violation_count]"
  puts $report "capacitance_violators [sta::max_capacitance_violation_count]"
  close $report
  puts [read [open $file]]
}

define_process_corner -ext_model_index 0 X
read_extracted $out/before.spef
eco_summary $out/before.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap} > $out/before_setup.txt
report_checks -path_delay min -group_path_count 10 > $out/before_hold.txt

if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
  puts "eco: nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Cells as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# Cells that were routed are locked while the new and resized ones are
# legalized, so that the rest of the routing stays valid.
# The ECO repairs real violations only: the SDC's uncertainty already holds
# the hold margin that sign-off asks for.
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# Nets to route again
# Every net on a new, resized or moved cell loses its wires, so that the
# incremental router and the detailed router take it up afresh.
set changed 0
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized or moved, [dict size $dirty] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed route, fill and supplies
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}

read_extracted $out/after.spef
eco_summary $out/after.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap} > $out/after_setup.txt
report_checks -path_delay min -group_path_count 10 > $out/after_hold.txt
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
