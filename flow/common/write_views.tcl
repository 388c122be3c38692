# Timing view of the level at one corner, and its abstract

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# The SDC leaves the clock port undriven under LEVEL_VIEWS, because
# write_timing_model counts that driver into every arc.
set role $::env(VIEW_ROLE)
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_clock_latency -source 0 [all_clocks]

set block [ord::get_db_block]
set design [$block getName]
set suffix [dict get {slow ss typical tt fast ff} $role]
write_timing_model -library_name ${design}_$suffix $::env(VIEW_OUT)/${design}_$suffix.lib
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/$design.lef
}
