# merge_bank partition, ORFS configuration

export BANK_FLOW := $(PROJECT_ROOT)/flow/merge_bank
export COMMON_FLOW := $(PROJECT_ROOT)/flow/common
BANK_PLAN := $(WORK_HOME)/plan

export DESIGN_NAME = merge_bank
export DESIGN_NICKNAME = merge_bank
export PLATFORM = asap7

# Design
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/bank_*.sv)) \
  $(PROJECT_ROOT)/rtl/merge_bank.sv \
  $(PROJECT_ROOT)/rtl/ram_64x256.sv \
  $(PROJECT_ROOT)/rtl/regfile_128x64.sv \
  $(PROJECT_ROOT)/rtl/clock_gate.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/merge_bank.sdc
export LEVEL_SDC = $(SDC_FILE)
export GRADE_DIR = $(PROJECT_ROOT)/build/grade

# Corners
include $(GRADE_DIR)/merge_bank.mk
export CORNER = WC
export CORNERS = slow fast
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(GRADE_MACRO_LEFS)
export ADDITIONAL_LIBS = $(GRADE_MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Floorplan
-include $(BANK_PLAN)/outline.mk
export MACRO_PLACEMENT_TCL = $(BANK_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(BANK_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export POST_PDN_TCL = $(BANK_FLOW)/post_pdn.tcl
export BANK_PLAN_TCL = $(BANK_PLAN)/plan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(BANK_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(BANK_FLOW)/post_detail_place.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(BANK_FLOW)/post_repair_timing.tcl
export SCAN_CHAINS = 16
export SCAN_CHAIN_LIMIT = 400
export SCAN_EXCLUDE =

# Timing repair
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100

# Clock tree, routing and finishing
# They are kept apart so that a change there does not start synthesis again.
include $(BANK_FLOW)/backend.mk
