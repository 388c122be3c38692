# Partition pins on M5 tracks between the supply straps, in data-flow order

source $::env(BANK_PLAN_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M5]
set die [$block getDieArea]

# Supply straps near each edge
# A pin keeps one track clear of any strap that ends within 2 um of it, so
# that the router can leave it straight on M5.
set pin_length 0.240
set reach [expr {round(2.0 * $dbu)}]
set keep_out [$layer getPitch]
set blocked [dict create north {} south {}]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
      set span [list [expr {[$wire xMin] - $keep_out}] [expr {[$wire xMax] + $keep_out}]]
      if {[$wire yMax] > [$die yMax] - $reach} {
        dict lappend blocked north $span
      }
      if {[$wire yMin] < [$die yMin] + $reach} {
        dict lappend blocked south $span
      }
    }
  }
}
set grid_x [[$block findTrackGrid $layer] getGridX]

# Pin groups
set pin_width [expr {[$layer getWidth] / double($dbu)}]
set min_step [expr {2 * [$layer getPitch]}]
foreach group $plan_pins {
  lassign $group edge low high names
  set low [expr {round($low * $dbu)}]
  set high [expr {round($high * $dbu)}]
  set slots {}
  foreach x $grid_x {
    if {$x < $low || $x > $high} continue
    set free 1
    foreach span [dict get $blocked $edge] {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free && ([llength $slots] == 0 || $x - [lindex $slots end] >= $min_step)} {
      lappend slots $x
    }
  }
  set count [llength $names]
  if {[llength $slots] < $count} {
    error "pins.tcl: $count pins on the $edge edge from [expr {$low / double($dbu)}] to [expr {$high / double($dbu)}] um find only [llength $slots] free tracks"
  }
  set half [expr {round($pin_length * $dbu / 2)}]
  set y [expr {$edge eq "north" ? [$die yMax] - $half : [$die yMin] + $half}]
  for {set i 0} {$i < $count} {incr i} {
    set x [lindex $slots [expr {int(round($i * ([llength $slots] - 1) / double(max(1, $count - 1))))}]]
    place_pin -pin_name [lindex $names $i] -layer M5 \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -pin_size [list $pin_width $pin_length] -force_to_die_boundary
  }
}

# Every signal port must now be placed.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins.tcl: [$bterm getName] has no place"
  }
}
