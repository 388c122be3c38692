# ferrite_glu clock tree, routing and finishing settings
# They are kept apart so that a change here does not start synthesis again.

# Clock tree
# Trunks run on M6 and M7, so the tree is planned with M6's resistance
# instead of the platform's 51 ohm/um clock estimate. The partitions and
# the lane-bank SRAMs come off the net before the tree is built and are hung
# on it afterwards (partition_clock.tcl). The tree builder counts a clock gate
# as a macro sink: with its insertion-delay split it built the clock gates a
# tree of their own ahead of a delayed register tree (4,189 hold misses at FF
# after repair, runs/top_first_route.rst), so it builds one tree for both.
export CLOCK_TRUNK_LAYERS = M6 M7
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/layer_rc.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -no_insertion_delay
export CTS_PARTITIONS = merge_bank
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl

# Routing
# Repair after global route would run hold repair on every scan enable pin
# again (some 16,000 endpoints, over half an hour at the clock tree stage),
# so the routed top goes straight to detailed routing.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# Finishing
# The partition's layout replaces its abstract in the top's GDS.
export BANK_GDS ?= $(PROJECT_ROOT)/build/merge_bank/merge_bank_final.gds
export ADDITIONAL_GDS = $(BANK_GDS)
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/pre_final_report.tcl
