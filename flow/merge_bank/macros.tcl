# Line buffers and waiter list at the places that floorplan.py worked out

source $::env(BANK_PLAN_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]

foreach macro $plan_macros {
  lassign $macro name x y orient
  if {[$block findInst $name] eq "NULL"} {
    error "macros.tcl: no instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# Placement checks
# Every macro must sit on the manufacturing grid inside the core, and its
# signal pins on the M4 tracks that reach them.
set m4 [[ord::get_db_tech] findLayer M4]
set track_grid [$block findTrackGrid $m4]
set track_ys [$track_grid getGridY]
foreach macro $plan_macros {
  set inst [$block findInst [lindex $macro 0]]
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    error "macros.tcl: [$inst getName] is off the manufacturing grid"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros.tcl: [$inst getName] lies outside the core"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [$iterm getBBox]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[lsearch -exact -integer $track_ys $centre] < 0} {
      error "macros.tcl: [$inst getName]/[[$iterm getMTerm] getName] is off the M4 tracks"
    }
  }
  $inst setPlacementStatus FIRM
}
