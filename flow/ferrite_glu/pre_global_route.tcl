# Before global route: partitions onto the top's M5 tracks, then layers and
# repair margins

# Partition pins on the top's tracks
# The partitions' pins lie on their own M5 tracks, and the partition pitch
# (89.92 um) is not a whole number of M5 pitches, so the pins of u_bank1 and
# u_bank2 fell between the top's tracks and their clock pins had no access
# point (DRT-0073). Each partition moves by less than half a pitch, within
# its halo, so that its clock pin is centred on a track.
set block [ord::get_db_block]
set grid [$block findTrackGrid [[$block getTech] findLayer M5]]
set tracks [$grid getGridX]
set track_origin [lindex $tracks 0]
set track_pitch [expr {[lindex $tracks 1] - $track_origin}]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "merge_bank"} {
    continue
  }
  set box [[$inst findITerm clk_core] getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set offset [expr {($centre - $track_origin) % $track_pitch}]
  if {$offset == 0} {
    continue
  }
  if {2 * $offset > $track_pitch} {
    set offset [expr {$offset - $track_pitch}]
  }
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - $offset}] $y
  $inst setPlacementStatus $status
  puts [format "pre_global_route: %s moved %d nm onto the M5 tracks" [$inst getName] [expr {-$offset}]]
  incr moved
}
if {$moved > 0} {
  check_placement -verbose
}

# Clock nets without their non-default rule
# The global router counted the doubled width and spacing of a gated clock
# root as some 200 tracks in one tile, overflowed there after thirty
# iterations, and then dropped the rule for that one net and started the
# iterations again. The rules are taken off every net before the route.
set stripped 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr stripped
  }
}
puts "pre_global_route: non-default rule taken off $stripped nets"

source $::env(COMMON_FLOW)/route_layers.tcl

# Hold after global route is repaired to 12 ps. With 5 ps, as after the tree,
# the routed top missed hold by 8.6 ps at SS on 19 endpoints
# (runs/top_fourth_route.rst), and flat timing reads a partition's own hold
# a few ps worse again.
set ::env(HOLD_SLACK_MARGIN) 12

# Slew and load are repaired a quarter inside their limits from here on,
# because the routed strips' long nets came out with up to three times the
# slew that the global route had estimated (631 pins over 100 ps on the
# fourth route). At placement the same margin added 11,000 buffers, so it
# starts here.
set ::env(SLEW_MARGIN) 25
set ::env(CAP_MARGIN) 25

# Hold repair in single passes
# Setup is repaired first, and hold then in calls of one pass each
# (-max_passes 1), until no endpoint is inside the margin, a pass takes less
# than 2% off the summed shortfall, or 25 passes have run, so that the repair
# ends on a measure of what it gains. An iteration cap (-max_iterations) did
# not bound the hold repair. The database before timing repair is written
# beside the stage's own, so that hold repair can be tried again without the
# hour of repair_design. Hold left inside the margin is repaired per corner
# by the ECO rounds.
proc hold_shortfall {margin} {
  set endpoints 0
  set sum 0.0
  foreach path [find_timing_paths -path_delay min -group_path_count 50000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    incr endpoints
    set sum [expr {$sum + $margin - [get_property $path slack]}]
  }
  return [list $endpoints $sum]
}

if {[info commands flow_repair_timing_helper] eq ""} {
  rename repair_timing_helper flow_repair_timing_helper
  proc repair_timing_helper {args} {
    write_db $::env(RESULTS_DIR)/5_1_grt_before_timing.odb
    flow_repair_timing_helper -setup {*}$args
    set margin $::env(HOLD_SLACK_MARGIN)
    lassign [hold_shortfall $margin] endpoints shortfall
    puts [format "pre_global_route: hold before repair, %d endpoints inside %s ps, shortfall %.1f ps" \
      $endpoints $margin $shortfall]
    for {set pass 1} {$pass <= 25 && $endpoints > 0} {incr pass} {
      flow_repair_timing_helper -hold -max_passes 1 {*}$args
      set before $shortfall
      lassign [hold_shortfall $margin] endpoints shortfall
      puts [format "pre_global_route: hold pass %d, %d endpoints inside %s ps, shortfall %.1f ps" \
        $pass $endpoints $margin $shortfall]
      if {$shortfall > 0.98 * $before} {
        puts "pre_global_route: hold repair stopped, the pass took less than 2% off"
        break
      }
    }
  }
}
