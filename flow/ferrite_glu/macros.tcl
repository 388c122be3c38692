# Partitions and lane store of ferrite_glu

global floorplan
source $::env(TOP_PLAN_TCL)

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Partitions
# The four copies stand in a row in R0, so that every copy has its lookup and
# drain pins toward the south strip and its response and request pins toward
# the north strip. u_bank0 is the west one, next to the lane store. The
# channels between them carry wires only and lose their rows after the power
# grid (post_pdn.tcl).
set banks [instances_of merge_bank]
if {[llength $banks] != 4} {
  error "macros.tcl: expected four merge_bank instances, found [llength $banks]"
}
set halo $floorplan(halo)
foreach name $banks {
  set bank [string index [lindex [split $name .] end] end]
  set x [expr {$floorplan(bank_x) + $bank * $floorplan(bank_pitch)}]
  place_macro -macro_name $name -location [list $x $floorplan(bank_y)] -orientation R0 -exact
  set_macro_halo -macro_name $name -halo [list $halo $halo $halo $halo]
}

# Lane store
# Lane banks 2r and 2r+1 share row r, backs together. The west column keeps
# its pins toward the output register at the west edge, the east column is
# mirrored so that its pins face the drain crossbar. Each lane bank has its
# 208 signal pins on one 28 um edge, and with a 2 um halo on the east column
# detailed routing found no path to 15 of them (DRT-0255,
# runs/top_first_route.rst). A blockage keeps cells 8 um off that edge
# from resizing on (pre_resize.tcl).
set lanes [instances_of fakeregfile_64x64]
if {[llength $lanes] != 8} {
  error "macros.tcl: expected eight fakeregfile_64x64 instances, found [llength $lanes]"
}
foreach name $lanes {
  regexp {\[(\d+)} $name -> lane
  set row [expr {$lane / 2}]
  set y [expr {$floorplan(lane_y) + $row * $floorplan(lane_row_pitch)}]
  if {$lane % 2 == 0} {
    place_macro -macro_name $name -location [list $floorplan(lane_x) $y] -orientation R0 -exact
    set_macro_halo -macro_name $name -halo [list $halo $halo $halo $halo]
  } else {
    set x [expr {$floorplan(lane_x) + $floorplan(sram_width)}]
    place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
    set_macro_halo -macro_name $name -halo [list $halo $halo $halo $halo]
  }
}

