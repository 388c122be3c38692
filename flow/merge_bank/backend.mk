# merge_bank clock tree, routing and finishing settings

# Repair margins
include $(BANK_FLOW)/repair.mk

# Clock tree
# Trunks run on M5 and M6, so the tree is planned with M5's resistance
# instead of the platform's 51 ohm/um clock estimate.
export CLOCK_TRUNK_LAYERS = M5 M6
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/layer_rc.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(BANK_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BANK_FLOW)/post_cts.tcl

# The builder counts the 90 clock gates as macro sinks and grouped them four
# at a time over up to 94 um, so a gate's clock pin saw 65 ps of slew at SS.
# Its macro cluster diameter option left that unchanged, so the groups are
# cut to two gates.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
  -macro_clustering_size 2

# The branches of the register tree span up to 107 um, and the routed
# third run read up to 134 ps at the buffers they feed. Clock wires are split
# after the tree at this length.
export CLOCK_MAX_WIRE_UM = 40

# A register farther than this from its leaf buffer moves to a nearer one.
# Four port registers at the south edge sat behind a split of their leaf net
# and reached 66 ps over the mean arrival at SS.
export CLOCK_MAX_SINK_UM = 30

# A tree buffer whose net reads more than this at SS on placement parasitics
# takes the next stronger size (clock_leaves.tcl). These read within 1 ps of
# the routed partition on its slowest net (63.8 against 64.6 ps), so the
# target keeps 10 ps from the SDC's 60 ps limit.
export CLOCK_SLEW_TARGET_PS = 50
export CLOCK_SLEW_BUFFERS = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# Each SRAM clock buffer stands beside the SRAM's clock pin. Beside its tree
# tap it left 18 to 30 um of wire to the pin and 81 ps of slew at SS.
export MACRO_CLOCK_PIN_GAP_UM = 2.5

# Routing
# The repair after global routing had stopped the incremental router with
# GRT-0232. Rerun on the third route's tree, the setup pass took 279 buffers
# off the response chains, the hold pass at the 20 ps placement margin found
# 3,562 endpoints, the timing repair left 3,769 more cells than before, and
# legalizing them moved cells by 12 mm in all (HPWL +5%) ahead of the
# incremental route. The hooks now hold the chains for the ECO and keep the
# tree's 10 ps hold margin, so the repair mends slew and the other paths.
export PRE_GLOBAL_ROUTE_TCL = $(BANK_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BANK_FLOW)/post_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 0
