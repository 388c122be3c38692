# ferrite_glu top flow: synthesis, floorplan, placement

TOP_OUT := $(BUILD)/ferrite_glu
TOP_RESULTS := $(TOP_OUT)/results/asap7/ferrite_glu/base
TOP_LOGS := $(TOP_OUT)/logs/asap7/ferrite_glu/base
TOP_REPORTS := $(TOP_OUT)/reports/asap7/ferrite_glu/base
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_SDC ?= $(PROJECT)/constraints/ferrite_glu.sdc

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/ferrite_glu/config.mk \
  PROJECT_ROOT=$(PROJECT) WORK_HOME=$(TOP_OUT) FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(TOP_DONT_USE)' TOP_SDC=$(TOP_SDC) \
  $(if $(TOP_GRADE),GRADE_DIR=$(TOP_GRADE)) $(if $(TOP_BANK_VIEWS),BANK_VIEWS=$(TOP_BANK_VIEWS)) \
  $(if $(TOP_BANK_GDS),BANK_GDS=$(TOP_BANK_GDS))

TOP_RTL = $(filter-out rtl/bank_%.sv rtl/merge_bank.sv rtl/ram_64x256.sv rtl/regfile_128x64.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SYNTH_INPUTS = $(TOP_RTL) flow/ferrite_glu/config.mk constraints/ferrite_glu.sdc $(GRADE_OUT)/ferrite_glu.mk
TOP_FLOORPLAN_INPUTS = flow/ferrite_glu/floorplan.py flow/ferrite_glu/macros.tcl flow/ferrite_glu/pins.tcl \
  flow/ferrite_glu/pdn.tcl flow/ferrite_glu/post_pdn.tcl flow/ferrite_glu/drain_regions.tcl flow/common/scan_swap.tcl \
  flow/common/flow_checks.tcl
TOP_PLACE_INPUTS = flow/ferrite_glu/post_global_place.tcl flow/ferrite_glu/reset_drivers.tcl flow/ferrite_glu/scan_stitch_top.tcl flow/common/flow_checks.tcl \
  flow/ferrite_glu/pre_resize.tcl flow/ferrite_glu/pre_detail_place.tcl flow/ferrite_glu/repeater_paths.tcl flow/ferrite_glu/backend.mk
TOP_CTS_INPUTS = flow/ferrite_glu/backend.mk flow/ferrite_glu/pre_cts.tcl flow/ferrite_glu/post_cts.tcl \
  flow/ferrite_glu/repeater_paths.tcl flow/ferrite_glu/clock_gate_clone.tcl flow/ferrite_glu/clock_trunk.tcl \
  flow/ferrite_glu/region_balance.tcl flow/ferrite_glu/clock_balance.tcl flow/ferrite_glu/scan_reorder.tcl \
  flow/ferrite_glu/partition_clock.tcl flow/common/macro_clock.tcl flow/common/post_cts.tcl flow/common/layer_rc.tcl \
  flow/common/flow_checks.tcl
TOP_SKEW_INPUTS = flow/ferrite_glu/partition_skew.tcl flow/ferrite_glu/partition_clock.tcl $(TOP_SDC)
TOP_GRT_INPUTS = flow/common/route_layers.tcl flow/ferrite_glu/pre_global_route.tcl \
  flow/ferrite_glu/post_global_route.tcl flow/common/slew_after_route.tcl flow/common/trunk_guides.tcl
TOP_ECO_INPUTS = flow/ferrite_glu/eco.tcl flow/ferrite_glu/eco_netlist.tcl scripts/flat_timing.tcl flow/ferrite_glu/eco_clock.py flow/common/eco_route_finish.tcl flow/merge_bank/eco_extract.tcl \
  flow/merge_bank/eco_edits.tcl flow/ferrite_glu/eco_edits_top.tcl flow/ferrite_glu/eco_route.tcl flow/ferrite_glu/eco_guides.tcl \
  flow/common/route_layers.tcl $(TOP_SDC)
TOP_CROSSING_INPUTS = flow/ferrite_glu/eco_crossing.tcl flow/ferrite_glu/eco_crossing_edits.tcl
TOP_FEED_INPUTS = flow/ferrite_glu/eco_feed.tcl
TOP_PORT_INPUTS = flow/ferrite_glu/eco_port.tcl
TOP_FINAL_INPUTS = flow/ferrite_glu/pre_final_report.tcl flow/ferrite_glu/check_gds.py flow/common/final_timing.tcl \
  flow/ferrite_glu/bumps.py signoff/ferrite_glu_bumps.toml
TOP_VIEW_INPUTS = flow/common/write_views.tcl $(TOP_SDC)

# Each stage hashes its inputs, with the same rule as the partition's flow
$(TOP_OUT)/synth.sha: FORCE $(GRADE_OUT)/ferrite_glu.mk
	$(call content_hash,$(TOP_SYNTH_INPUTS))

$(TOP_OUT)/floorplan.sha: FORCE
	$(call content_hash,$(TOP_FLOORPLAN_INPUTS))

$(TOP_OUT)/place.sha: FORCE
	$(call content_hash,$(TOP_PLACE_INPUTS))

$(TOP_OUT)/cts.sha: FORCE
	$(call content_hash,$(TOP_CTS_INPUTS))

$(TOP_OUT)/skew.sha: FORCE
	$(call content_hash,$(TOP_SKEW_INPUTS))

$(TOP_OUT)/grt.sha: FORCE
	$(call content_hash,$(TOP_GRT_INPUTS))

$(TOP_OUT)/eco.sha: FORCE
	$(call content_hash,$(TOP_ECO_INPUTS))

$(TOP_OUT)/crossing.sha: FORCE
	$(call content_hash,$(TOP_CROSSING_INPUTS))

$(TOP_OUT)/feed.sha: FORCE
	$(call content_hash,$(TOP_FEED_INPUTS))

$(TOP_OUT)/port.sha: FORCE
	$(call content_hash,$(TOP_PORT_INPUTS))

$(TOP_OUT)/final.sha: FORCE
	$(call content_hash,$(TOP_FINAL_INPUTS))

$(TOP_OUT)/views.sha: FORCE
	$(call content_hash,$(TOP_VIEW_INPUTS))

# Synthesis
$(TOP_OUT)/netlist.done: $(TOP_OUT)/synth.sha
	rm -f $(TOP_RESULTS)/1_* $(TOP_RESULTS)/clock_period.txt
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v
	python3 flow/common/cell_count.py $(TOP_REPORTS)/synth_stat.txt | tee $(TOP_OUT)/synth_cells.txt
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_OUT)/ferrite_glu_synth.v
	touch $@

TOP_BANK_LEF = $(or $(TOP_BANK_VIEWS),$(BUILD)/merge_bank/views)/merge_bank.lef

$(TOP_OUT)/synth.done: $(TOP_OUT)/netlist.done $(TOP_BANK_LEF)
	$(TOP_ORFS) synth
	touch $@

.PHONY: top-netlist top-synth
top-netlist: $(TOP_OUT)/netlist.done
top-synth: $(TOP_OUT)/synth.done

# Floorplan
$(TOP_OUT)/floorplan.done: $(TOP_OUT)/synth.done $(TOP_OUT)/floorplan.sha
	rm -f $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	mkdir -p $(TOP_OUT)/plan
	set -o pipefail; openroad -python -exit -no_init -threads $(NUM_CORES) flow/ferrite_glu/floorplan.py \
	  $(TOP_RESULTS)/1_synth.odb $(TOP_OUT)/plan 2>&1 | tee $(TOP_OUT)/plan/floorplan.log
	$(TOP_ORFS) floorplan
	touch $@

.PHONY: top-floorplan
top-floorplan: $(TOP_OUT)/floorplan.done

# Global placement
$(TOP_OUT)/place_gp.done: $(TOP_OUT)/floorplan.done $(TOP_OUT)/place.sha
	rm -f $(TOP_RESULTS)/3_*
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_OUT)/ferrite_glu_global.odb
	touch $@

.PHONY: top-global-place
top-global-place: $(TOP_OUT)/place_gp.done

# Placement with timing repair
# The report times the placed top at the aged slow corner alone, in the
# functional mode, with the partitions by their timing views.
TOP_GRADE_MK = $(or $(TOP_GRADE),$(GRADE_OUT))/ferrite_glu.mk
TOP_SLOW_LIBS = $(shell sed -n 's/^export SS_LIB_FILES = //p' $(TOP_GRADE_MK))

$(TOP_OUT)/place.done: $(TOP_OUT)/place_gp.done
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(TOP_ORFS) do-3_6_place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_OUT)/ferrite_glu_placed.odb
	REPORT_ODB=$(TOP_OUT)/ferrite_glu_placed.odb REPORT_SDC=$(TOP_SDC) \
	  REPORT_OUT=$(TOP_OUT)/place SLOW_LIB_FILES="$(TOP_SLOW_LIBS)" PLATFORM_DIR=$(KIT) \
	  openroad -no_init -exit -threads $(NUM_CORES) flow/common/place_report.tcl > $(TOP_OUT)/place_report.log 2>&1
	cat $(TOP_OUT)/place/place_report.txt
	touch $@

.PHONY: top-place
top-place: $(TOP_OUT)/place.done

# Clock tree
# ORFS keeps the repaired placement beside its own 3_place.odb, so the tree
# starts from a copy of it.
$(TOP_OUT)/cts.done: $(TOP_OUT)/place.done $(TOP_OUT)/cts.sha
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_* $(TOP_OUT)/*skew.done
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) do-4_1_cts do-4_cts
	touch $@

# Skew between the top's registers and the partitions' own registers, one
# session per corner, with the partitions clocked through their views.
TOP_VIEWS = $(or $(TOP_BANK_VIEWS),$(BUILD)/merge_bank/views)
TOP_LIBS_slow = $(TOP_SLOW_LIBS)
TOP_LIBS_typical = $(shell sed -n 's/^export TT_LIB_FILES = //p' $(TOP_GRADE_MK))
TOP_LIBS_fast = $(shell sed -n 's/^export FF_LIB_FILES = //p' $(TOP_GRADE_MK))

# $(call top_skew,CORNER,ODB,OUT[,SPEF])
define top_skew
	SKEW_ROLE=$(1) SKEW_LIBS="$(TOP_LIBS_$(1))" SKEW_ODB=$(2) SKEW_SDC=$(TOP_SDC) SKEW_OUT=$(3) $(if $(4),SKEW_SPEF=$(4)) \
	  BANK_VIEWS=$(TOP_VIEWS) CTS_PARTITIONS=merge_bank CLOCK_TRUNK_LAYERS="M6 M7" TOP_FLOW=flow/ferrite_glu \
	  COMMON_FLOW=flow/common PLATFORM_DIR=$(KIT) \
	  openroad -no_init -exit -threads $(NUM_CORES) flow/ferrite_glu/partition_skew.tcl > $(3)/skew_$(1).log 2>&1 \
	  || { tail -5 $(3)/skew_$(1).log; exit 1; }

endef

$(TOP_OUT)/cts_skew.done: $(TOP_OUT)/cts.done $(TOP_OUT)/skew.sha
	rm -rf $(TOP_OUT)/cts_skew && mkdir -p $(TOP_OUT)/cts_skew
	$(foreach corner,slow fast,$(call top_skew,$(corner),$(TOP_RESULTS)/4_cts.odb,$(TOP_OUT)/cts_skew))
	cat $(TOP_OUT)/cts_skew/partition_skew_*.txt
	touch $@

.PHONY: top-cts
top-cts: $(TOP_OUT)/cts_skew.done

# Global route
# The router stops on any overflow left after its congestion iterations, and
# the congestion report is shown either way.
$(TOP_OUT)/grt.done: $(TOP_OUT)/cts.done $(TOP_OUT)/grt.sha
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_ORFS) do-5_1_grt; status=$$?; \
	  grep -A14 'Final congestion report' $(TOP_LOGS)/5_1_grt.log; exit $$status
	touch $@

.PHONY: top-global-route
top-global-route: $(TOP_OUT)/grt.done

# Detailed route and fill cells
# The ECO stage writes 5_route.odb from the filled database.
$(TOP_OUT)/route.done: $(TOP_OUT)/grt.done
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.* $(TOP_RESULTS)/6_*
	$(if $(DRT_LOCK),flock $(DRT_LOCK)) $(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route.sdc
	touch $@

.PHONY: top-route
top-route: $(TOP_OUT)/route.done

# Timing ECO on the routed top
# It starts from the router's filled database every time and writes the one
# that the final stage reads, in two rounds (below). In each round the
# parasitics are extracted once, in a session that writes no database. Each
# pass then times one corner and mode alone, as sign-off does, with the
# edits of the passes before it, and writes its own. The last session of
# the round makes every edit in the routed database and routes only the
# nets that they touch.
TOP_ECO_OUT = $(TOP_OUT)/eco

# Targets, judged on the old wires' parasitics
# Hold is repaired to 5 ps in every corner and mode that sign-off judges for
# hold, and to 10 ps at a register file's input and on paths from a
# partition's pin. Cells within 15 ps of a hold miss at FF keep their flavour and size
# in the setup pass, and slew is repaired to 90 ps, a tenth inside the limit.
# Drive steps for setup are tried on at most 300 cells, each with a timing
# update of its own. Clock leaves are split where a sink sees more than
# 55 ps, which leaves 5 ps for the new wires, and a leaf buffer that stands
# more than 10 um from its registers' centroid moves there. A trunk net
# whose buffers or gates see more than 55 ps is split by place into groups
# of about five loads, once a round in the first two rounds, with its new
# and changed nets routed on M6 and M7. The skew round splits none, so that
# the last round's clock edits are the skew pass's alone and the hold
# passes time no branch whose slew the wire models misjudge. A register or
# gate on a path that still fails after the setup pass is moved when its
# loads lie 100 um away or more, a register only where a leaf of its clock
# stands within 60 um of them, with a repeater every 60 um on the wires
# that grow.
# Every net that the route changes and that spans 30 um or more, and every
# net with a slew miss, is routed on M4 and M5 or above (eco_guides.tcl).
TOP_ECO_LIFT = ECO_LIFT_UM=30 'ECO_LIFT_LAYERS=M4 M5' 'ECO_TRUNK_LAYERS=M6 M7'
TOP_ECO_TARGETS = ECO_SETUP_TARGET_PS=2 ECO_HOLD_TARGET_PS=5 ECO_HOLD_EXTRA_PS=5 ECO_HOLD_GUARD_PS=15 ECO_SLEW_TARGET_PS=90 ECO_SLEW_LIMIT_PS=100 \
  ECO_RESIZE_TRIALS=300 ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R ECO_RELOCATE_UM=100 ECO_RELOCATE_LEAF_UM=60 \
  ECO_REPEAT_UM=60 ECO_REPEAT_BUFFER=BUFx4f_ASAP7_75t_R ECO_CLOCK_SLEW_TARGET_PS=55 ECO_BRANCH_LOADS=5 ECO_LEAF_MOVE_UM=10 \
  ECO_SKEW_LIMIT_PS=$(HIERARCHY_SKEW_PS) ECO_SKEW_MARGIN_PS=8 ECO_SKEW_BUFFER=BUFx4f_ASAP7_75t_L ECO_SKEW_GATE_BUFFER=BUFx2_ASAP7_75t_L \
  $(TOP_ECO_LIFT)
TOP_ECO_EDITS = guard_fast_func.tcl leaves_slow_func.tcl setup_slow_func.tcl relocate_slow_func.tcl hold_fast_func.tcl \
  hold_fast_shift.tcl hold_slow_func.tcl hold_slow_shift.tcl
TOP_ECO_EDITS_1 = $(TOP_ECO_EDITS)
TOP_ECO_EDITS_2 = $(TOP_ECO_EDITS)
TOP_ECO_EDITS_3 = guard_fast_func.tcl skew_slow_func.tcl $(wordlist 2,8,$(TOP_ECO_EDITS))
TOP_ECO_ROUND_3 = ECO_BRANCH_LOADS=0

# $(call top_eco_session,ROUND,PASS,CORNER,MODE,EARLIER EDITS[,SCRIPT[,THREADS]])
top_eco_session = $(TOP_ORFS) $(if $(7),NUM_CORES=$(7)) run RUN_SCRIPT=$(PROJECT)/flow/ferrite_glu/$(or $(6),eco.tcl) RUN_LOG_NAME_STEM=5_4_eco$(1)_$(2)_$(3)_$(4) \
	  ECO_IN_ODB=$(TOP_ECO_IN_$(1)) ECO_OUT=$(TOP_ECO_OUT)/round$(1) ECO_PASS=$(2) ECO_ROLE=$(3) ECO_MODE=$(4) \
	  'ECO_LIBS=$(TOP_LIBS_$(3))' 'ECO_EDITS=$(5)' \
	  LEVEL_SDC=$(TOP_SDC) BANK_FLOW=$(PROJECT)/flow/merge_bank $(TOP_ECO_TARGETS) $(TOP_ECO_ROUND_$(1)) \
	  ECO_SKEW_TABLE=$(TOP_ECO_OUT)/round$(1)/flat/slow_func.boundary.tsv > /dev/null

# $(call top_eco_pass,ROUND,PASS,CORNER,MODE,EARLIER EDITS[,SCRIPT])
define top_eco_pass
	$(call top_eco_session,$(1),$(2),$(3),$(4),$(5),$(6)) || { tail -3 $(TOP_LOGS)/5_4_eco$(1)_$(2)_$(3)_$(4).log; exit 1; }
	grep '^eco: ' $(TOP_LOGS)/5_4_eco$(1)_$(2)_$(3)_$(4).log

endef

# The checks of one mode in the three corners
# They read the same edits and write only reports of their own, so they
# run side by side, in sessions of TOP_ECO_CHECK_CORES threads; their
# lines are shown in a fixed order once all three have ended, and the
# step fails if any of them failed.
TOP_ECO_CHECK_CORES ?= 4

# $(call top_eco_checks,ROUND,MODE,EDITS)
define top_eco_checks
	pids=; $(foreach corner,slow typical fast,{ $(call top_eco_session,$(1),check,$(corner),$(2),$(3),,$(TOP_ECO_CHECK_CORES)); } & pids="$$pids $$!";) \
	status=0; set -- slow typical fast; \
	for pid in $$pids; do \
	  log=$(TOP_LOGS)/5_4_eco$(1)_check_$$1_$(2).log; \
	  if wait $$pid; then grep '^eco: ' $$log; else status=1; echo "eco check $$1 $(2) failed:"; tail -3 $$log; fi; \
	  shift; \
	done; \
	exit $$status

endef

# Detailed route of the touched nets
# It takes the lock file that DRT_LOCK names, so that two routes never run
# together on a shared machine. Where the router stops with DRT-1231 (a pin
# of an untouched net beside a new cell without an access point), the nets
# of the pins that it names (listed in reroute.txt) lose their wires too on
# the next attempt.
TOP_ECO_ROUTE_CORES ?= 8

# $(call top_eco_route,ROUND)
define top_eco_route
	rm -f $(TOP_LOGS)/5_5_eco$(1)_route_*.log
	: > $(TOP_ECO_OUT)/round$(1)/reroute.txt
	for attempt in 1 2 3; do \
	  log=$(TOP_LOGS)/5_5_eco$(1)_route_$$attempt.log; \
	  if $(if $(DRT_LOCK),flock $(DRT_LOCK)) $(TOP_ORFS) NUM_CORES=$(TOP_ECO_ROUTE_CORES) run \
	    RUN_SCRIPT=$(PROJECT)/flow/ferrite_glu/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco$(1)_route_$$attempt \
	    ECO_IN_ODB=$(TOP_ECO_IN_$(1)) ECO_OUT=$(TOP_ECO_OUT)/round$(1) 'ECO_EDITS=$(TOP_ECO_EDITS_$(1))' \
	    BANK_FLOW=$(PROJECT)/flow/merge_bank $(TOP_ECO_LIFT) \
	    ECO_OUT_ODB=$(TOP_ECO_OUT_$(1)) > /dev/null; \
	  then break; fi; \
	  if [ $$attempt = 3 ] || ! grep -q 'DRT-1231' $$log; then tail -5 $$log; exit 1; fi; \
	  sed -n 's/.*DRT-1231\] Pin \([^ ]*\) .*/\1/p' $$log | sort -u >> $(TOP_ECO_OUT)/round$(1)/reroute.txt; \
	done
	grep -h '^eco_route: \|^eco_guides: ' $(TOP_LOGS)/5_5_eco$(1)_route_*.log
endef

# One round: extraction of its input database, the passes, the route
# $(call top_eco_round,ROUND)
define top_eco_round
	mkdir -p $(TOP_ECO_OUT)/round$(1)
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/merge_bank/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco$(1)_extract \
	  ECO_EXTRACT_ODB=$(TOP_ECO_IN_$(1)) ECO_EXTRACT_SPEF=$(TOP_ECO_OUT)/round$(1)/original.spef > /dev/null
	$(call top_eco_pass,$(1),guard,fast,func,)
	$(call top_eco_pass,$(1),leaves,slow,func,$(wordlist 1,1,$(TOP_ECO_EDITS)))
	$(call top_eco_pass,$(1),setup,slow,func,$(wordlist 1,2,$(TOP_ECO_EDITS)))
	$(call top_eco_pass,$(1),relocate,slow,func,$(wordlist 1,3,$(TOP_ECO_EDITS)))
	$(call top_eco_pass,$(1),hold,fast,func,$(wordlist 1,4,$(TOP_ECO_EDITS)))
	$(call top_eco_pass,$(1),hold,fast,shift,$(wordlist 1,5,$(TOP_ECO_EDITS)))
	$(call top_eco_pass,$(1),hold,slow,func,$(wordlist 1,6,$(TOP_ECO_EDITS)))
	$(call top_eco_pass,$(1),hold,slow,shift,$(wordlist 1,7,$(TOP_ECO_EDITS)))
	$(foreach mode,func shift,$(call top_eco_checks,$(1),$(mode),$(TOP_ECO_EDITS)))
	$(call top_eco_route,$(1))
endef

# The skew round
# Its input database is timed flat first, at SS in the functional mode
# (scripts/flat_timing.tcl, on a netlist written from that database and the
# round's extraction), and the skew pass reads the pairs of that table
# before the other passes run.
# $(call top_eco_skew_round,ROUND)
define top_eco_skew_round
	mkdir -p $(TOP_ECO_OUT)/round$(1)/flat
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/merge_bank/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco$(1)_extract \
	  ECO_EXTRACT_ODB=$(TOP_ECO_IN_$(1)) ECO_EXTRACT_SPEF=$(TOP_ECO_OUT)/round$(1)/original.spef > /dev/null
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/ferrite_glu/eco_netlist.tcl RUN_LOG_NAME_STEM=5_4_eco$(1)_netlist \
	  ECO_NETLIST_ODB=$(TOP_ECO_IN_$(1)) ECO_NETLIST=$(TOP_ECO_OUT)/round$(1)/input.v > /dev/null
	$(call flat_session,slow,func,$(TOP_ECO_OUT)/round$(1)/flat,$(TOP_ECO_OUT)/round$(1)/input.v,$(TOP_ECO_OUT)/round$(1)/original.spef) || true
	tail -1 $(TOP_ECO_OUT)/round$(1)/flat/slow_func.log
	$(call top_eco_pass,$(1),guard,fast,func,)
	$(call top_eco_pass,$(1),skew,slow,func,$(wordlist 1,1,$(TOP_ECO_EDITS_$(1))))
	$(call top_eco_pass,$(1),leaves,slow,func,$(wordlist 1,2,$(TOP_ECO_EDITS_$(1))))
	$(call top_eco_pass,$(1),setup,slow,func,$(wordlist 1,3,$(TOP_ECO_EDITS_$(1))))
	$(call top_eco_pass,$(1),relocate,slow,func,$(wordlist 1,4,$(TOP_ECO_EDITS_$(1))))
	$(call top_eco_pass,$(1),hold,fast,func,$(wordlist 1,5,$(TOP_ECO_EDITS_$(1))))
	$(call top_eco_pass,$(1),hold,fast,shift,$(wordlist 1,6,$(TOP_ECO_EDITS_$(1))))
	$(call top_eco_pass,$(1),hold,slow,func,$(wordlist 1,7,$(TOP_ECO_EDITS_$(1))))
	$(call top_eco_pass,$(1),hold,slow,shift,$(wordlist 1,8,$(TOP_ECO_EDITS_$(1))))
	$(foreach mode,func shift,$(call top_eco_checks,$(1),$(mode),$(TOP_ECO_EDITS_$(1))))
	$(call top_eco_route,$(1))
endef

# Three rounds
# The first round edits the router's filled database. Its nets are routed
# anew, and some came out slower than the old wires that the passes had
# read: on the seventh route, five data pins over 100 ps at SS, among them
# a repeater whose stronger driver was routed 146 um for a box of 106 um.
# The second round runs the same passes on the first round's database and
# its own extraction, so that it judges those wires as they are. The third
# round adds the skew pass ahead of them (above).
TOP_ECO_IN_1 = $(TOP_RESULTS)/5_3_fillcell.odb
TOP_ECO_OUT_1 = $(TOP_RESULTS)/5_4_eco_round1.odb
TOP_ECO_IN_2 = $(TOP_ECO_OUT_1)
TOP_ECO_OUT_2 = $(TOP_RESULTS)/5_4_eco_round2.odb
TOP_ECO_IN_3 = $(TOP_ECO_OUT_2)
TOP_ECO_OUT_3 = $(TOP_RESULTS)/5_route.odb

# Each round leaves a marker beside its database, so that a build that
# stops between rounds goes on from the next round; a change of the
# stage's inputs starts it again from the first.
$(TOP_OUT)/eco_round1.done: $(TOP_OUT)/route.done $(TOP_OUT)/eco.sha
	rm -f $(TOP_OUT)/eco_round2.done $(TOP_RESULTS)/5_route.odb $(TOP_ECO_OUT_1) $(TOP_ECO_OUT_2) $(TOP_RESULTS)/6_*
	rm -rf $(TOP_ECO_OUT) && mkdir -p $(TOP_ECO_OUT)
	$(call top_eco_round,1)
	touch $@

$(TOP_OUT)/eco_round2.done: $(TOP_OUT)/eco_round1.done
	rm -f $(TOP_RESULTS)/5_route.odb $(TOP_ECO_OUT_2) $(TOP_RESULTS)/6_*
	rm -rf $(TOP_ECO_OUT)/round2 $(TOP_ECO_OUT)/round3
	$(call top_eco_round,2)
	touch $@

$(TOP_OUT)/eco.done: $(TOP_OUT)/eco_round2.done
	rm -f $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/6_*
	rm -rf $(TOP_ECO_OUT)/round3
	$(call top_eco_skew_round,3)
	openroad -python -exit -no_init flow/ferrite_glu/eco_clock.py $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.odb
	touch $@

.PHONY: top-eco
top-eco: $(TOP_OUT)/eco.done

# The clock-net comparison on three bad inputs made from the ECO's output:
# it must fail on each (tests/cases/eco_clock_fault.py).
ECO_CLOCK_FAULT_OUT ?= $(TOP_OUT)/eco_clock_fault
.PHONY: eco-clock-fault
eco-clock-fault: $(TOP_OUT)/port.done
	rm -rf $(ECO_CLOCK_FAULT_OUT) && mkdir -p $(ECO_CLOCK_FAULT_OUT)
	@for case in gate_load live_buffer branch_load; do \
	  openroad -python -exit -no_init tests/cases/eco_clock_fault.py $(TOP_RESULTS)/5_route.odb \
	    $(ECO_CLOCK_FAULT_OUT)/$$case.odb $$case > $(ECO_CLOCK_FAULT_OUT)/$$case.plant.log 2>&1 \
	    || { tail -3 $(ECO_CLOCK_FAULT_OUT)/$$case.plant.log; exit 1; }; \
	  grep '^eco_clock_fault: ' $(ECO_CLOCK_FAULT_OUT)/$$case.plant.log; \
	  if openroad -python -exit -no_init flow/ferrite_glu/eco_clock.py $(TOP_RESULTS)/5_3_fillcell.odb \
	      $(ECO_CLOCK_FAULT_OUT)/$$case.odb > $(ECO_CLOCK_FAULT_OUT)/$$case.log 2>&1; then \
	    echo "eco-clock-fault: the comparison passed the $$case input"; exit 1; fi; \
	  grep '^eco_clock: the clock network changed' $(ECO_CLOCK_FAULT_OUT)/$$case.log \
	    || { echo "eco-clock-fault: no verdict for the $$case input"; exit 1; }; \
	done
	@echo "eco-clock-fault: the clock-net comparison failed on all three bad inputs, as it must"

# Chains across the partition row, turned round after the ECO
# A repeater chain that crosses the row up a channel has one wire of the
# row's height that no buffer can cut, since the channels have no rows; on
# the clean build's route 55 chains crossed that way, with up to 483 ps of
# slew at SS. This stage moves each such chain's repeaters onto a path past
# an end of the row (eco_crossing.tcl), on the three rounds' database, then
# runs the setup and hold passes and checks every corner and mode as a
# round does, and routes the nets it touched. The same pass gives a failing
# path that runs out and comes back to within 30 um of where it left, over
# 200 um or more of path, a copy of its far driver at the near end. A copy of the rounds' database is its input, made
# whenever the ECO stage is built again, so that the stage can run again
# alone.
TOP_ECO_ROUND_4 = ECO_LOOP_UM=30 ECO_LOOP_SKIP_UM=200
# A stage after the rounds: extraction of its input database, its own
# pass (PASS, in SCRIPT), the setup and hold passes, the checks of every
# corner and mode, the route and the clock-net comparison.
# $(call top_late_stage,ROUND,PASS,SCRIPT)
define top_late_stage
	rm -f $(TOP_RESULTS)/6_*
	rm -rf $(TOP_ECO_OUT)/round$(1) && mkdir -p $(TOP_ECO_OUT)/round$(1)
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/merge_bank/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco$(1)_extract \
	  ECO_EXTRACT_ODB=$(TOP_ECO_IN_$(1)) ECO_EXTRACT_SPEF=$(TOP_ECO_OUT)/round$(1)/original.spef > /dev/null
	$(call top_eco_pass,$(1),$(2),slow,func,,$(3))
	$(call top_eco_pass,$(1),setup,slow,func,$(wordlist 1,1,$(TOP_ECO_EDITS_$(1))))
	$(call top_eco_pass,$(1),hold,fast,func,$(wordlist 1,2,$(TOP_ECO_EDITS_$(1))))
	$(call top_eco_pass,$(1),hold,fast,shift,$(wordlist 1,3,$(TOP_ECO_EDITS_$(1))))
	$(call top_eco_pass,$(1),hold,slow,func,$(wordlist 1,4,$(TOP_ECO_EDITS_$(1))))
	$(call top_eco_pass,$(1),hold,slow,shift,$(wordlist 1,5,$(TOP_ECO_EDITS_$(1))))
	$(foreach mode,func shift,$(call top_eco_checks,$(1),$(mode),$(TOP_ECO_EDITS_$(1))))
	$(call top_eco_route,$(1))
	openroad -python -exit -no_init flow/ferrite_glu/eco_clock.py $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.odb
endef

# The rules of such a stage. Its input is a copy of the routed database
# that the stage before it left, made whenever that stage is built again,
# so that the stage can run again alone; its pass's script is
# flow/ferrite_glu/eco_PASS.tcl, and its edits those of its pass and of
# the setup and hold passes.
# $(call top_late_rules,ROUND,PASS,STAGE BEFORE)
define top_late_rules
TOP_ECO_IN_$(1) = $$(TOP_RESULTS)/5_4_eco_round$(shell expr $(1) - 1).odb
TOP_ECO_OUT_$(1) = $$(TOP_RESULTS)/5_route.odb
TOP_ECO_EDITS_$(1) = $(2)_slow_func.tcl setup_slow_func.tcl hold_fast_func.tcl hold_fast_shift.tcl hold_slow_func.tcl hold_slow_shift.tcl

$$(TOP_ECO_IN_$(1)): $$(TOP_OUT)/$(3).done
	cp $$(TOP_RESULTS)/5_route.odb $$@

$$(TOP_OUT)/$(2).done: $$(TOP_ECO_IN_$(1)) $$(TOP_OUT)/$(2).sha
	$$(call top_late_stage,$(1),$(2),eco_$(2).tcl)
	touch $$@

.PHONY: top-$(2)
top-$(2): $$(TOP_OUT)/$(2).done
endef
$(eval $(call top_late_rules,4,crossing,eco))

# Loads off a register's output, after the crossing stage
# The crossing stage's loop step fed its copy of a far driver from the
# nearest point of the same signal, which on the clean build was a reset
# register's output (an SDFHx1); the copy's load cost the register's other
# paths 33.6 ps, and the routed top missed setup at SS by 25.6 ps on six
# of them. This stage moves such a load to the output of the path's first
# buffer (eco_feed.tcl), on the crossing stage's routed database, then runs
# the setup and hold passes, checks every corner and mode and routes the
# nets it touched, as a round does. A copy of the crossing stage's output
# is its input, so that the stage can run again alone.
$(eval $(call top_late_rules,5,feed,crossing))

# Port registers inside the port skew window, after the feed stage
# Sign-off wants the block's port registers within 62.5 ps of their mean
# clock arrival. On the clean build the top missed it at SS alone (69.1 ps):
# the ECO's branch step had made the clock of the router response port's
# registers 27 to 53 ps earlier, and no pass judged port skew. This stage
# delays the clock gate above any port register that lies outside the
# window at SS until it lies 12 ps inside (eco_port.tcl), on the feed
# stage's routed database, then runs the setup and hold passes, checks
# every corner and mode and routes the nets it touched, as a round does.
TOP_ECO_ROUND_6 = ECO_PORT_SKEW_PS=62.5 ECO_PORT_MARGIN_PS=12
$(eval $(call top_late_rules,6,port,feed))

# Final database, GDS with the partitions' layout, and timing
# One session for each corner and mode, as sign-off times them.
TOP_SPEF = $(TOP_RESULTS)/6_final.spef

define top_final_timing
	TIMING_ROLE=$(1) TIMING_MODE=$(2) TIMING_LIBS="$(TOP_LIBS_$(1))" TIMING_ODB=$(TOP_OUT)/ferrite_glu_final.odb \
	  TIMING_SPEF=$(TOP_SPEF) TIMING_SDC=$(TOP_SDC) TIMING_OUT=$(TOP_OUT)/final \
	  openroad -no_init -exit -threads $(NUM_CORES) flow/common/final_timing.tcl > $(TOP_OUT)/final/$(1)_$(2).log 2>&1

endef

$(TOP_OUT)/final.done: $(TOP_OUT)/port.done $(TOP_OUT)/final.sha
	rm -f $(TOP_RESULTS)/6_*
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP_OUT)/ferrite_glu_final.odb
	cp $(TOP_RESULTS)/6_final.gds $(TOP_OUT)/ferrite_glu_final.gds
	$(PYTHON_EXE) flow/ferrite_glu/check_gds.py $(TOP_OUT)/ferrite_glu_final.gds merge_bank
	openroad -python -exit -no_init flow/ferrite_glu/bumps.py $(TOP_OUT)/ferrite_glu_final.odb $(TOP_OUT)/bumps.toml
	cmp $(TOP_OUT)/bumps.toml signoff/ferrite_glu_bumps.toml || \
	  { echo "signoff/ferrite_glu_bumps.toml differs from the final grid: regenerate it with flow/ferrite_glu/bumps.py"; exit 1; }
	rm -rf $(TOP_OUT)/final && mkdir -p $(TOP_OUT)/final
	$(foreach corner,slow typical fast,$(foreach mode,func shift,$(call top_final_timing,$(corner),$(mode))))
	$(foreach corner,slow fast,$(call top_skew,$(corner),$(TOP_OUT)/ferrite_glu_final.odb,$(TOP_OUT)/final,$(TOP_SPEF)))
	cat $(TOP_OUT)/final/summary_*.txt $(TOP_OUT)/final/partition_skew_*.txt
	touch $@

.PHONY: top-final
top-final: $(TOP_OUT)/final.done

# Hand-off views
# The abstract and one timing view a corner, each corner in a session of its
# own as for the partition, with the final GDS, netlists and parasitics of
# both levels beside them.
TOP_VIEWS_OUT = $(TOP_OUT)/views
define top_view
	VIEW_ROLE=$(1) VIEW_LIBS="$(TOP_LIBS_$(1))" VIEW_ODB=$(TOP_OUT)/ferrite_glu_final.odb VIEW_SPEF=$(TOP_SPEF) \
	  VIEW_SDC=$(TOP_SDC) VIEW_OUT=$(TOP_VIEWS_OUT) GRADE_DIR=$(or $(TOP_GRADE),$(GRADE_OUT)) LEVEL_VIEWS=1 \
	  openroad -no_init -exit -threads $(NUM_CORES) flow/common/write_views.tcl > $(TOP_VIEWS_OUT)/$(1).log 2>&1

endef

$(TOP_OUT)/views.done: $(TOP_OUT)/final.done $(TOP_OUT)/views.sha
	rm -rf $(TOP_VIEWS_OUT) && mkdir -p $(TOP_VIEWS_OUT)
	$(foreach corner,slow typical fast,$(call top_view,$(corner)))
	cp $(TOP_OUT)/ferrite_glu_final.gds $(TOP_VIEWS_OUT)/ferrite_glu.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_VIEWS_OUT)/ferrite_glu.v
	cp $(TOP_SPEF) $(TOP_VIEWS_OUT)/ferrite_glu.spef
	cp $(BANK_RESULTS)/6_final.v $(TOP_VIEWS_OUT)/merge_bank.v
	cp $(BANK_SPEF) $(TOP_VIEWS_OUT)/merge_bank.spef
	cp $(TOP_SDC) $(TOP_VIEWS_OUT)/ferrite_glu.sdc
	ls -l $(TOP_VIEWS_OUT)
	touch $@

.PHONY: top-views
top-views: $(TOP_OUT)/views.done

# Floorplan and scan targets of the placed top
.PHONY: top-check-floorplan
top-check-floorplan: $(TOP_OUT)/place.done
	openroad -python -exit -no_init scripts/check_floorplan.py ferrite_glu flow/ferrite_glu/config.mk \
	  $(TOP_OUT)/ferrite_glu_placed.odb

.PHONY: top-clean
top-clean:
	rm -rf $(TOP_RESULTS) $(TOP_LOGS) $(TOP_REPORTS) $(TOP_OUT)/objects $(TOP_OUT)/*.done $(TOP_OUT)/*.sha $(TOP_OUT)/plan

# Own checks of the routed top, as for the partition: trunk layers (M6 and
# M7), clock slew at every clock pin of the top's tree in each corner and
# mode, and the SLVT share. The partitions' own trees are checked in theirs.
TOP_CHECKS = $(TOP_OUT)/checks
TOP_CHECK_ODB = $(TOP_OUT)/ferrite_glu_final.odb

$(eval $(call level_own_checks,top,ferrite_glu,$(TOP_OUT)/final.done,TOP_CHECK_ODB,$(TOP_SPEF),$(TOP_SDC),TOP_LIBS,TOP_CHECKS,$(or $(TOP_GRADE),$(GRADE_OUT))))
