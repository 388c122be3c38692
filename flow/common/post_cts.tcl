# After the clock tree: constraints again, then timing repair
# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the level's own SDC is read again here. ORFS has
# unset SDC_FILE by now, so the path comes as LEVEL_SDC.

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
