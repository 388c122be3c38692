# Constraints, macros and supplies of one level after global placement

set failures 0
set passes 0

proc verdict {name passed detail} {
  global failures passes
  if {$passed} {
    incr passes
    puts "PASS  [format %-24s $name] $detail"
  } else {
    incr failures
    puts "FAIL  [format %-24s $name] $detail"
  }
}

foreach name {CHECK_DB CHECK_LOGS} {
  if {![info exists ::env($name)]} {
    puts "FAIL  inputs                   $name is not set (CHECK_DB: placed database, CHECK_LOGS: ORFS logs)"
    puts "check_flow: 0 passed, 1 failed"
    exit 1
  }
}
set logs [lsort [glob -nocomplain -directory $::env(CHECK_LOGS) {[1-3]_*.log}]]
if {![file exists $::env(CHECK_DB)] || [llength $logs] < 3} {
  puts "FAIL  inputs                   no database $::env(CHECK_DB) or too few logs in $::env(CHECK_LOGS)"
  puts "check_flow: 0 passed, 1 failed"
  exit 1
}

# Constraints, from the flow's own logs
# check_setup runs at the floorplan, and every stage reads the SDC again, so
# an object that a constraint names and the netlist lacks shows in each log.
set unconstrained {}
set unmatched {}
set setup_seen 0
foreach log $logs {
  set handle [open $log]
  foreach line [split [read $handle] "\n"] {
    if {[string match "*check_setup*" $line]} {
      set setup_seen 1
    }
    if {[regexp {unconstrained endpoints} $line]} {
      lappend unconstrained "[file tail $log]: $line"
    }
    if {[regexp {STA-\d+\].*(not found|no valid objects)} $line] && ![regexp {timing group|library} $line]} {
      lappend unmatched "[file tail $log]: $line"
    }
  }
  close $handle
}
verdict "check_setup ran" $setup_seen "[llength $logs] logs read"
verdict "unconstrained endpoints" [expr {![llength $unconstrained]}] \
  [expr {[llength $unconstrained] ? [lindex $unconstrained 0] : "none reported"}]
verdict "unmatched constraints" [expr {![llength $unmatched]}] \
  [expr {[llength $unmatched] ? "[llength $unmatched] lines, first [lindex $unmatched 0]" : "none reported"}]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]

# Macros
set illegal {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend illegal "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
verdict "macros" [expr {[llength $macros] && ![llength $illegal]}] \
  "[llength $macros] macros[expr {[llength $illegal] ? ", [llength $illegal] faults, first [lindex $illegal 0]" : ""}]"

# Supplies
# Every supply pin must sit on a supply net, and each net must reach the
# grid from its top layer without a floating piece. Standard cells meet the
# rails only once legalized, so the grid is checked with the macros alone.
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "supply pins connected" [expr {![llength $loose]}] \
  [expr {[llength $loose] ? "[llength $loose] loose, first [lindex $loose 0]" : "every supply pin on a net"}]

foreach net {VDD VSS} {
  set status [catch {check_power_grid -net $net -floorplanning} message]
  verdict "grid $net" [expr {$status == 0}] [expr {$status ? $message : "check_power_grid found no unconnected shape"}]
}

puts "check_flow: $passes passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
