# Detailed route of an ECO, fill and the routed database

detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt -droute_end_iter 30 -verbose 1
set markers [detailed_route_num_drvs]
puts "eco_route: detailed route markers $markers"

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "eco_route: unrouted nets remain"
}

# The database is written before any extraction, so that the router's
# patches stay in it.
write_db $::env(ECO_OUT_ODB)
if {$markers > 0} {
  error "eco_route: $markers routing markers left"
}
