# Timing ECO on the routed partition
# It repairs setup from extracted parasitics of the routed layout by swapping
# threshold-voltage flavours, and leaves every wire in place. It writes the
# swaps only; eco_apply.tcl makes them in the routed database.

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

set routed_masters [dict create]
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}

# The global router must be listening, or the first swap crashes it
# (addDirtyNet on a router that holds no routes).
global_route -start_incremental

# Response port chains
# The response data passes the port buffer and hold buffers on its way to
# its register, and the setup window at SS and the hold window at FF leave
# it little room, while a session with every corner loaded had swapped its
# cells for setup and hold in turn (-2.5 ps at SS, -4.7 ps at FF). eco_ports.tcl
# timed each chain at SS alone and at FF alone, from every cell in SLVT step
# by step to every cell in RVT. Each chain takes the step with the best of
# its two slacks, and the swaps below leave its cells alone.
proc read_chains {file} {
  set table [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    lassign $line port step slack masters
    dict set table $port $step [list $slack $masters]
  }
  close $handle
  return $table
}
set setup_table [read_chains $out/chains_slow.txt]
set hold_table [read_chains $out/chains_fast.txt]
set chain_cells [dict create]
set worst_setup 1e9
set worst_hold 1e9
foreach port [dict keys $setup_table] {
  set best ""
  dict for {step entry} [dict get $setup_table $port] {
    set setup [lindex $entry 0]
    set hold [lindex [dict get $hold_table $port $step] 0]
    if {$best eq "" || min($setup, $hold) > min($best_setup, $best_hold)} {
      lassign [list $step $setup $hold] best best_setup best_hold
    }
  }
  set worst_setup [expr {min($worst_setup, $best_setup)}]
  set worst_hold [expr {min($worst_hold, $best_hold)}]
  foreach pair [split [lindex [dict get $setup_table $port $best] 1] ,] {
    lassign [split $pair =] name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
      error "eco: cannot make $name a $master_name"
    }
    $inst swapMaster $master
    dict set chain_cells $name 1
  }
}
puts [format "eco: %d response chains, worst setup %.1f ps at SS, worst hold %.1f ps at FF, each timed alone" \
  [dict size $setup_table] $worst_setup $worst_hold]

# Repair by threshold voltage alone
# Every routed wire stays. A full re-route after buffering and legalizing
# (from a new global route) left setup at -113.4 ps against -52.0 ps before
# it, 359 hold misses and 501 slew misses, because the new wires differ
# everywhere. The cells on failing paths now change flavour only (LVT and
# RVT to SLVT for setup, to RVT for hold), which keeps their outline and
# pins, so the routing stays valid. repair_timing's own flavour move also
# changed drive strength, since the kit's Liberty has no footprints. Hold
# goes first and takes only a cell with 40 ps of setup slack. A second hold
# pass after the setup swaps took 780 of them back and lost the setup again.
# Misses that need buffers stay as they are.
proc flavour_master {master flavour} {
  if {![regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] "_ASAP7_75t_$flavour" name]} {
    return NULL
  }
  set candidate [[ord::get_db] findMaster $name]
  if {$candidate eq "NULL" || [$candidate getWidth] != [$master getWidth]} {
    return NULL
  }
  return $candidate
}

# The paths are read in full before any slack query or swap, since either
# frees them.
proc swap_paths {check flavour} {
  global chain_cells
  set block [ord::get_db_block]
  set names [dict create]
  set pins {}
  foreach path [find_timing_paths -path_delay $check -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    if {$check eq "min"} {
      set setup_slack [get_property $pin slack_max]
      if {![string is double -strict $setup_slack] || $setup_slack < 40} continue
    }
    dict set names [get_full_name [get_cells -of_objects $pin]] 1
  }
  set swapped 0
  foreach name [dict keys $names] {
    if {[dict exists $chain_cells $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|TAP)} [$master getName]]} continue
    if {[string match "*_$flavour" [$master getName]]} continue
    set target [flavour_master $master $flavour]
    if {$target eq "NULL"} continue
    $inst swapMaster $target
    incr swapped
  }
  return $swapped
}

set hold_swaps 0
for {set round 0} {$round < 3 && [sta::worst_slack_cmd min] < 0} {incr round} {
  set count [swap_paths min R]
  incr hold_swaps $count
  puts [format "eco: hold round %d, %d cells to RVT, hold WNS %.1f ps, setup WNS %.1f ps" $round $count \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {$count == 0} break
}
set setup_swaps 0
for {set round 0} {$round < 6 && [sta::worst_slack_cmd max] < 0} {incr round} {
  set count [swap_paths max SL]
  incr setup_swaps $count
  puts [format "eco: setup round %d, %d cells to SLVT, WNS %.1f ps" $round $count [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {$count == 0} break
}
puts "eco: $setup_swaps cells to SLVT for setup, $hold_swaps to RVT for hold"

read_extracted $out/after.spef
eco_summary $out/after.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap} > $out/after_setup.txt
report_checks -path_delay min -group_path_count 10 > $out/after_hold.txt

# The swaps, for the routed database
# extract_parasitics drops the router's patches (min-area and end-of-line
# fill), so this session's database has lost them: its first sign-off run
# read 13,574 Min_Area markers on M2. The swaps are written out and applied
# to the routed database in a session of its own (eco_apply.tcl).
set swaps [open $out/swaps.tcl w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_masters $name] && [dict get $routed_masters $name] ne [[$inst getMaster] getName]} {
    puts $swaps [list swap $name [[$inst getMaster] getName]]
  }
}
close $swaps
