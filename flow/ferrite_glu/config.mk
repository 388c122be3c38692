# ferrite_glu top level, ORFS configuration

export TOP_FLOW := $(PROJECT_ROOT)/flow/ferrite_glu
export COMMON_FLOW := $(PROJECT_ROOT)/flow/common
TOP_PLAN := $(WORK_HOME)/plan

export DESIGN_NAME = ferrite_glu
export DESIGN_NICKNAME = ferrite_glu
export PLATFORM = asap7

# Design
# merge_bank is a black box given by its own run's abstract and timing view,
# so neither its RTL nor its SRAM wrappers are read here.
PARTITION_RTL = $(wildcard $(PROJECT_ROOT)/rtl/bank_*.sv) $(PROJECT_ROOT)/rtl/merge_bank.sv \
  $(PROJECT_ROOT)/rtl/ram_64x256.sv $(PROJECT_ROOT)/rtl/regfile_128x64.sv
export VERILOG_FILES = $(filter-out $(PARTITION_RTL),$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/ferrite_glu.sdc
export TOP_SDC = $(SDC_FILE)
export GRADE_DIR = $(PROJECT_ROOT)/build/grade
export BANK_VIEWS ?= $(PROJECT_ROOT)/build/merge_bank/views

# Corners
include $(GRADE_DIR)/ferrite_glu.mk
export CORNER = WC
export CORNERS = slow fast
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(GRADE_MACRO_LEFS) $(BANK_VIEWS)/merge_bank.lef
export ADDITIONAL_LIBS = $(GRADE_MACRO_LIBS) $(BANK_VIEWS)/merge_bank_ss.lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Floorplan
-include $(TOP_PLAN)/outline.mk
export TOP_PLAN_TCL = $(TOP_PLAN)/plan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export POST_PDN_TCL = $(TOP_FLOW)/post_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW)/pre_resize.tcl
export POST_RESIZE_TCL = $(TOP_FLOW)/repeater_paths.tcl
export SCAN_CHAIN_LIMIT = 400

# Synchronizer stages stay plain flops and out of the chains.
export SCAN_EXCLUDE = *_sync.stage1* *_sync.sync_out*

# Timing repair
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100

# Clock tree, routing and finishing
include $(TOP_FLOW)/backend.mk
