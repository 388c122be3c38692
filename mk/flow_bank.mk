# merge_bank partition flow: grade setup, synthesis, floorplan, placement, clock tree, routing, views

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
GRADE_OUT := $(BUILD)/grade
BANK_OUT := $(BUILD)/merge_bank
BANK_RESULTS := $(BANK_OUT)/results/asap7/merge_bank/base
BANK_LOGS := $(BANK_OUT)/logs/asap7/merge_bank/base
BANK_REPORTS := $(BANK_OUT)/reports/asap7/merge_bank/base

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line.
# DFFHQx4 is the one flop without a scan twin.
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/merge_bank/config.mk \
  PROJECT_ROOT=$(PROJECT) WORK_HOME=$(BANK_OUT) FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(BANK_DONT_USE)' \
  $(if $(BANK_VERILOG),'VERILOG_FILES=$(BANK_VERILOG)')

BANK_RTL = $(sort $(wildcard rtl/bank_*.sv)) rtl/merge_bank.sv rtl/ram_64x256.sv rtl/regfile_128x64.sv rtl/clock_gate.sv
GRADE_INPUTS = flow/common/grade_setup.py
BANK_SYNTH_INPUTS = $(or $(BANK_VERILOG),$(BANK_RTL)) flow/merge_bank/config.mk $(GRADE_OUT)/merge_bank.mk
BANK_FLOORPLAN_INPUTS = constraints/merge_bank.sdc flow/merge_bank/floorplan.py flow/merge_bank/macros.tcl flow/merge_bank/pdn.tcl \
  flow/merge_bank/pins.tcl flow/merge_bank/post_pdn.tcl flow/common/scan_swap.tcl flow/common/flow_checks.tcl \
  $(GRADE_OUT)/derate.tcl
BANK_PLACE_INPUTS = flow/merge_bank/post_global_place.tcl flow/common/scan_stitch.tcl flow/common/flow_checks.tcl
BANK_REPAIR_INPUTS = flow/merge_bank/repair.mk flow/merge_bank/post_detail_place.tcl flow/merge_bank/post_repair_timing.tcl \
  flow/common/place_report.tcl flow/common/layout_image.py
BANK_CTS_INPUTS = flow/merge_bank/backend.mk flow/merge_bank/pre_cts.tcl flow/merge_bank/post_cts.tcl \
  flow/merge_bank/clock_leaves.tcl flow/common/macro_clock.tcl flow/common/post_cts.tcl flow/common/layer_rc.tcl flow/common/flow_checks.tcl
BANK_GRT_INPUTS = flow/merge_bank/pre_global_route.tcl flow/merge_bank/post_global_route.tcl flow/merge_bank/response_chains.tcl \
  flow/common/route_layers.tcl flow/common/slew_after_route.tcl flow/common/trunk_guides.tcl
BANK_ECO_INPUTS = flow/common/eco_route_finish.tcl flow/merge_bank/eco_extract.tcl flow/merge_bank/eco_ports.tcl flow/merge_bank/response_chains.tcl flow/merge_bank/eco.tcl \
  flow/merge_bank/eco_edits.tcl flow/merge_bank/eco_route.tcl
BANK_FINAL_INPUTS = flow/common/final_timing.tcl
BANK_VIEW_INPUTS = flow/common/write_views.tcl

# Content hashes
# A stage reruns only when the hash of its inputs changes, not when a file is
# merely touched, so the hash file is rewritten only on a change.
define content_hash
	@mkdir -p $(dir $@)
	@cat $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(GRADE_OUT)/inputs.sha: FORCE
	$(call content_hash,$(GRADE_INPUTS))

$(BANK_OUT)/synth.sha: FORCE $(GRADE_OUT)/merge_bank.mk
	$(call content_hash,$(BANK_SYNTH_INPUTS))

$(BANK_OUT)/floorplan.sha: FORCE
	$(call content_hash,$(BANK_FLOORPLAN_INPUTS))

$(BANK_OUT)/place.sha: FORCE
	$(call content_hash,$(BANK_PLACE_INPUTS))

$(BANK_OUT)/repair.sha: FORCE
	$(call content_hash,$(BANK_REPAIR_INPUTS))

$(BANK_OUT)/cts.sha: FORCE
	$(call content_hash,$(BANK_CTS_INPUTS))

$(BANK_OUT)/grt.sha: FORCE
	$(call content_hash,$(BANK_GRT_INPUTS))

$(BANK_OUT)/eco.sha: FORCE
	$(call content_hash,$(BANK_ECO_INPUTS))

$(BANK_OUT)/final.sha: FORCE
	$(call content_hash,$(BANK_FINAL_INPUTS))

$(BANK_OUT)/views.sha: FORCE
	$(call content_hash,$(BANK_VIEW_INPUTS) constraints/merge_bank.sdc)

# Grade setup
$(GRADE_OUT)/merge_bank.mk $(GRADE_OUT)/ferrite_glu.mk $(GRADE_OUT)/derate.tcl &: $(GRADE_OUT)/inputs.sha
	python3 flow/common/grade_setup.py --platform $(FLOW_HOME)/platforms/asap7 --build $(BUILD) --out $(GRADE_OUT)

.PHONY: grade
grade: $(GRADE_OUT)/merge_bank.mk

# Synthesis
$(BANK_OUT)/synth.done: $(BANK_OUT)/synth.sha
	rm -f $(BANK_RESULTS)/1_* $(BANK_RESULTS)/clock_period.txt
	$(BANK_ORFS) synth
	cp $(BANK_RESULTS)/1_2_yosys.v $(BANK_OUT)/merge_bank_synth.v
	python3 flow/common/cell_count.py $(BANK_REPORTS)/synth_stat.txt > $(BANK_OUT)/synth_cells.txt
	cat $(BANK_OUT)/synth_cells.txt
	touch $@

.PHONY: bank-synth
bank-synth: $(BANK_OUT)/synth.done

# Floorplan
# Synthesis does not read the SDC, so a change of constraints starts here
# with a fresh copy in place of the one that synthesis left.
$(BANK_OUT)/floorplan.done: $(BANK_OUT)/synth.done $(BANK_OUT)/floorplan.sha
	rm -f $(BANK_RESULTS)/2_* $(BANK_RESULTS)/3_*
	cp constraints/merge_bank.sdc $(BANK_RESULTS)/1_synth.sdc
	mkdir -p $(BANK_OUT)/plan
	openroad -python -exit -no_init -threads $(NUM_CORES) flow/merge_bank/floorplan.py \
	  $(BANK_RESULTS)/1_synth.odb $(BANK_OUT)/plan > $(BANK_OUT)/plan/floorplan.log 2>&1
	grep '^floorplan:' $(BANK_OUT)/plan/floorplan.log
	$(BANK_ORFS) floorplan
	touch $@

.PHONY: bank-floorplan
bank-floorplan: $(BANK_OUT)/floorplan.done

# Global placement
$(BANK_OUT)/place_gp.done: $(BANK_OUT)/floorplan.done $(BANK_OUT)/place.sha
	rm -f $(BANK_RESULTS)/3_*
	$(BANK_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

.PHONY: bank-global-place
bank-global-place: $(BANK_OUT)/place_gp.done

# Placement with timing repair
# The report times the placed partition at the aged slow corner alone, in the
# functional mode, and draws it.
BANK_SLOW_LIBS = $(shell sed -n 's/^export SS_LIB_FILES = //p' $(GRADE_OUT)/merge_bank.mk)
KIT = $(FLOW_HOME)/platforms/asap7
BANK_LEFS = $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT)/lef/fakeram7_64x256.lef $(KIT)/lef/fakeregfile_128x64.lef

$(BANK_OUT)/place.done: $(BANK_OUT)/place_gp.done $(BANK_OUT)/repair.sha
	$(BANK_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(BANK_ORFS) do-3_6_place_repair_timing
	cp $(BANK_RESULTS)/3_6_place_repair_timing.odb $(BANK_OUT)/merge_bank_placed.odb
	REPORT_ODB=$(BANK_OUT)/merge_bank_placed.odb REPORT_SDC=constraints/merge_bank.sdc \
	  REPORT_OUT=$(BANK_OUT)/place SLOW_LIB_FILES="$(BANK_SLOW_LIBS)" PLATFORM_DIR=$(KIT) GRADE_DIR=$(GRADE_OUT) \
	  openroad -no_init -exit -threads $(NUM_CORES) flow/common/place_report.tcl > $(BANK_OUT)/place_report.log 2>&1
	python3 flow/common/layout_image.py $(BANK_OUT)/place/placed.def $(BANK_OUT)/place/merge_bank_placed.png --lef $(BANK_LEFS)
	cat $(BANK_OUT)/place/place_report.txt
	touch $@

.PHONY: bank-place
bank-place: $(BANK_OUT)/place.done

# Clock tree
# ORFS keeps the repaired placement beside its own 3_place.odb, so the tree
# starts from a copy of it.
$(BANK_OUT)/cts.done: $(BANK_OUT)/place.done $(BANK_OUT)/cts.sha
	rm -f $(BANK_RESULTS)/4_* $(BANK_RESULTS)/5_* $(BANK_RESULTS)/6_*
	cp $(BANK_RESULTS)/3_6_place_repair_timing.odb $(BANK_RESULTS)/3_place.odb
	$(BANK_ORFS) do-4_1_cts do-4_cts
	touch $@

.PHONY: bank-cts
bank-cts: $(BANK_OUT)/cts.done

# Port skew estimate of the tree, a report for comparing trees before routing
.PHONY: bank-port-skew-estimate
bank-port-skew-estimate: $(BANK_OUT)/cts.done
	SKEW_ODB=$(BANK_RESULTS)/4_cts.odb SKEW_LIBS="$(BANK_SLOW_LIBS)" SKEW_SDC=constraints/merge_bank.sdc \
	  PLATFORM_DIR=$(KIT) GRADE_DIR=$(GRADE_OUT) \
	  CLOCK_TRUNK_LAYERS="$$(sed -n 's/^export CLOCK_TRUNK_LAYERS = //p' flow/merge_bank/backend.mk)" \
	  openroad -no_init -exit -threads 2 scripts/port_skew_estimate.tcl > $(BANK_OUT)/port_skew_estimate.log 2>&1 || \
	  { tail -3 $(BANK_OUT)/port_skew_estimate.log; exit 1; }
	grep '^port_skew_estimate: ' $(BANK_OUT)/port_skew_estimate.log

# Global route
# The router stops on any overflow left after its congestion iterations.
$(BANK_OUT)/grt.done: $(BANK_OUT)/cts.done $(BANK_OUT)/grt.sha
	rm -f $(BANK_RESULTS)/5_* $(BANK_RESULTS)/6_*
	$(BANK_ORFS) do-5_1_grt
	grep -A14 'Final congestion report' $(BANK_LOGS)/5_1_grt.log
	touch $@

.PHONY: bank-global-route
bank-global-route: $(BANK_OUT)/grt.done

# Detailed route and fill cells
$(BANK_OUT)/route.done: $(BANK_OUT)/grt.done
	rm -f $(BANK_RESULTS)/5_2_* $(BANK_RESULTS)/5_3_* $(BANK_RESULTS)/5_route.* $(BANK_RESULTS)/6_*
	$(if $(DRT_LOCK),flock $(DRT_LOCK)) $(BANK_ORFS) do-5_2_route do-5_3_fillcell do-5_route.sdc
	touch $@

.PHONY: bank-route
bank-route: $(BANK_OUT)/route.done

# Timing ECO on the routed database
# It reads the routed and filled database and writes the one that the
# finishing steps take, so it always starts again from the router's result.
# The port skew pass runs first, on parasitics extracted in a session that
# writes no database, since it moves the clocks of the response registers.
# The response port chains are timed next, with its edits, one corner a
# session. Every later
# pass also times one corner and mode alone, as sign-off does, and writes
# its edits. The last session makes them in the routed database and routes
# the nets they touch.
define bank_eco_ports
	$(BANK_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/merge_bank/eco_ports.tcl RUN_LOG_NAME_STEM=5_4_eco_ports_$(1) \
	  ECO_OUT=$(BANK_OUT)/eco ECO_ROLE=$(1) 'ECO_LIBS=$(BANK_LIBS_$(1))' ECO_EDITS=port.tcl
	tail -1 $(BANK_LOGS)/5_4_eco_ports_$(1).log

endef

# $(call bank_eco_pass,PASS,CORNER,MODE,EARLIER EDITS,HOLD FLOOR)
define bank_eco_pass
	$(BANK_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/merge_bank/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$(1)_$(2)_$(3) \
	  ECO_OUT=$(BANK_OUT)/eco ECO_PASS=$(1) ECO_ROLE=$(2) ECO_MODE=$(3) 'ECO_LIBS=$(BANK_LIBS_$(2))' 'ECO_EDITS=$(4)' \
	  ECO_CHECK_HOLD_PS=$(or $(5),0) $(BANK_ECO_TARGETS) > /dev/null || { tail -3 $(BANK_LOGS)/5_4_eco_$(1)_$(2)_$(3).log; exit 1; }
	grep '^eco: ' $(BANK_LOGS)/5_4_eco_$(1)_$(2)_$(3).log

endef

# Targets of the passes, judged on the old wires' parasitics
# Hold at FF is repaired to 7 ps, since the partition keeps 5 ps for the 4
# to 6 ps that flat timing reads worse inside it, and the new wires are not
# extracted yet. A 10 ps target took 49 buffers, mostly on scan inputs.
# Cells within 15 ps of a hold miss at FF keep their flavour in the setup
# pass. Slew is repaired to 90 ps, a tenth inside the limit.
BANK_ECO_TARGETS = ECO_SETUP_TARGET_PS=5 ECO_HOLD_TARGET_PS=7 ECO_HOLD_GUARD_PS=15 ECO_SLEW_TARGET_PS=90 \
  ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R ECO_PORT_SKEW_TARGET_PS=$(BANK_PORT_SKEW_TARGET_PS)
BANK_ECO_EDITS = port.tcl chains.tcl setup.tcl hold.tcl

# Port skew is brought to 57 ps at SS on the old wires, 5.5 ps inside the
# 62.5 ps limit, for the clock nets that the ECO's route takes again.
BANK_PORT_SKEW_TARGET_PS = 57

# Detailed routing takes a lock file when DRT_LOCK names one, so that two
# routes on a shared machine never run together.
DRT_LOCK ?=

# The router stops with DRT-1231 where a pin of an untouched net beside a
# new cell has lost its access point. The nets of the pins it names are
# routed again on the next attempt.
define bank_eco_route
	: > $(BANK_OUT)/eco/reroute.txt
	for attempt in 1 2 3; do \
	  $(if $(DRT_LOCK),flock $(DRT_LOCK)) $(BANK_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/merge_bank/eco_route.tcl \
	    RUN_LOG_NAME_STEM=5_5_eco_route_$$attempt ECO_OUT=$(BANK_OUT)/eco 'ECO_EDITS=$(BANK_ECO_EDITS)' \
	    ECO_OUT_ODB=$(BANK_RESULTS)/5_route.odb \
	    > /dev/null && break; \
	  log=$(BANK_LOGS)/5_5_eco_route_$$attempt.log; \
	  sed -n 's/.*DRT-1231\] Pin \([^ ]*\) .*/\1/p' $$log | sort -u >> $(BANK_OUT)/eco/reroute.txt; \
	  if [ $$attempt = 3 ] || ! grep -q 'DRT-1231' $$log; then tail -5 $$log; exit 1; fi; \
	done
	grep '^eco_route: ' $(BANK_LOGS)/5_5_eco_route_*.log
endef

$(BANK_OUT)/eco.done: $(BANK_OUT)/route.done $(BANK_OUT)/eco.sha
	rm -f $(BANK_RESULTS)/5_route.odb $(BANK_RESULTS)/6_*
	rm -rf $(BANK_OUT)/eco && mkdir -p $(BANK_OUT)/eco
	$(BANK_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/merge_bank/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  ECO_EXTRACT_ODB=$(BANK_RESULTS)/5_3_fillcell.odb ECO_EXTRACT_SPEF=$(BANK_OUT)/eco/original.spef
	$(call bank_eco_pass,port,slow,func,)
	$(foreach corner,slow fast,$(call bank_eco_ports,$(corner)))
	$(call bank_eco_pass,chains,fast,func,port.tcl)
	$(call bank_eco_pass,setup,slow,func,port.tcl chains.tcl)
	$(call bank_eco_pass,hold,fast,func,port.tcl chains.tcl setup.tcl)
	$(call bank_eco_pass,check,slow,func,$(BANK_ECO_EDITS))
	$(call bank_eco_pass,check,typical,func,$(BANK_ECO_EDITS))
	$(call bank_eco_pass,check,fast,func,$(BANK_ECO_EDITS),5)
	$(call bank_eco_pass,check,fast,shift,$(BANK_ECO_EDITS),5)
	$(bank_eco_route)
	touch $@

.PHONY: bank-eco
bank-eco: $(BANK_OUT)/eco.done

# Final database, GDS and timing
# The final report writes the database and DEF before extraction, and the
# GDS is streamed from that DEF.
BANK_LIBS_slow = $(BANK_SLOW_LIBS)
BANK_LIBS_typical = $(shell sed -n 's/^export TT_LIB_FILES = //p' $(GRADE_OUT)/merge_bank.mk)
BANK_LIBS_fast = $(shell sed -n 's/^export FF_LIB_FILES = //p' $(GRADE_OUT)/merge_bank.mk)
BANK_SPEF = $(BANK_RESULTS)/6_final.spef

# One session for each corner and mode, as sign-off times them
define bank_final_timing
	TIMING_ROLE=$(1) TIMING_MODE=$(2) TIMING_LIBS="$(BANK_LIBS_$(1))" TIMING_ODB=$(BANK_OUT)/merge_bank_final.odb \
	  TIMING_SPEF=$(BANK_SPEF) TIMING_SDC=constraints/merge_bank.sdc TIMING_OUT=$(BANK_OUT)/final GRADE_DIR=$(GRADE_OUT) \
	  openroad -no_init -exit -threads $(NUM_CORES) flow/common/final_timing.tcl > $(BANK_OUT)/final/$(1)_$(2).log 2>&1

endef

$(BANK_OUT)/final.done: $(BANK_OUT)/eco.done $(BANK_OUT)/final.sha
	rm -f $(BANK_RESULTS)/6_*
	$(BANK_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(BANK_RESULTS)/6_final.odb $(BANK_OUT)/merge_bank_final.odb
	cp $(BANK_RESULTS)/6_final.gds $(BANK_OUT)/merge_bank_final.gds
	rm -rf $(BANK_OUT)/final && mkdir -p $(BANK_OUT)/final
	$(foreach corner,slow typical fast,$(foreach mode,func shift,$(call bank_final_timing,$(corner),$(mode))))
	cat $(BANK_OUT)/final/summary_*.txt
	for report in $(BANK_OUT)/final/*.electrical.txt; do \
	  echo "$$(basename $$report .electrical.txt) electrical_violators $$(grep -c VIOLATED $$report)"; done
	touch $@

.PHONY: bank-final
bank-final: $(BANK_OUT)/final.done

# Abstract and timing views for the top
# Each corner is written in a session of its own, because with several
# corners loaded every view took the slow clock-to-output.
BANK_VIEWS_OUT = $(BANK_OUT)/views
define bank_view
	VIEW_ROLE=$(1) VIEW_LIBS="$(BANK_LIBS_$(1))" VIEW_ODB=$(BANK_OUT)/merge_bank_final.odb VIEW_SPEF=$(BANK_SPEF) \
	  VIEW_SDC=constraints/merge_bank.sdc VIEW_OUT=$(BANK_VIEWS_OUT) GRADE_DIR=$(GRADE_OUT) LEVEL_VIEWS=1 \
	  openroad -no_init -exit -threads $(NUM_CORES) flow/common/write_views.tcl > $(BANK_VIEWS_OUT)/$(1).log 2>&1

endef

$(BANK_OUT)/views.done: $(BANK_OUT)/final.done $(BANK_OUT)/views.sha
	rm -rf $(BANK_VIEWS_OUT) && mkdir -p $(BANK_VIEWS_OUT)
	$(foreach corner,slow typical fast,$(call bank_view,$(corner)))
	ls -l $(BANK_VIEWS_OUT)
	touch $@

# The top's synthesis needs the abstract, so a top stage run alone from an
# empty build folder builds the partition first.
$(BANK_VIEWS_OUT)/merge_bank.lef: | $(BANK_OUT)/views.done

.PHONY: bank-views
bank-views: $(BANK_OUT)/views.done

# Own checks of the routed partition
# Each check has its own target, so that make -k runs all three. The trunk
# report is handed to chip integration with the layout.
BANK_CHECKS = $(BANK_OUT)/checks
BANK_SLVT_LIMIT_PCT = 32
BANK_CLOCK_SLEW_PS = 60
BANK_CHECK_ODB = $(BANK_OUT)/merge_bank_final.odb

# $(call level_clock_slew,CORNER,MODE,LIBS,ODB,SPEF,SDC,CHECKS,GRADE)
# The sessions of all corners and modes form one shell line, so that a fail
# in any of them reaches the exit status. With a blank line ending this
# definition, each session ran in a shell of its own and the check's status
# was that of its last session (FF shift): the first clean build's partition
# read PASS with 13 pins over 60 ps at SS.
define level_clock_slew
	SLEW_ROLE=$(1) SLEW_MODE=$(2) SLEW_LIBS="$(3)" SLEW_ODB=$(4) SLEW_SPEF=$(5) \
	  SLEW_SDC=$(6) SLEW_LIMIT_PS=$(BANK_CLOCK_SLEW_PS) SLEW_REPORT=$(7)/clock_slew_$(1)_$(2).txt \
	  GRADE_DIR=$(8) openroad -no_init -exit -threads $(NUM_CORES) scripts/check_clock_slew.tcl \
	  > $(7)/clock_slew_$(1)_$(2).log 2>&1 || status=1; tail -1 $(7)/clock_slew_$(1)_$(2).log;
endef

# $(call level_own_checks,PREFIX,LEVEL,STAMP,ODB,SPEF,SDC,LIBS,CHECKS,GRADE)
# ODB, LIBS and CHECKS are variable names, so that a command line can point
# the checks at another layout.
define level_own_checks
.PHONY: $(1)-own-checks $(1)-check-clock-trunk $(1)-check-clock-slew $(1)-check-vt-share
$(1)-own-checks: $(1)-check-clock-trunk $(1)-check-clock-slew $(1)-check-vt-share

$(1)-check-clock-trunk: $(3)
	mkdir -p $$($(8))
	openroad -python -exit -no_init scripts/check_clock_trunk.py $(2) $$($(4)) $$($(8))/clock_trunk.txt

# The verdict line names the corner and mode with the worst pin. It named
# the first failing log by file name before, so on the clean build the
# top's line read 3 pins at FF where SS had 10.
$(1)-check-clock-slew: $(3)
	mkdir -p $$($(8))
	status=0; $$(foreach corner,slow typical fast,$$(foreach mode,func shift,$$(call level_clock_slew,$$(corner),$$(mode),$$($(7)_$$(corner)),$$($(4)),$(5),$(6),$$($(8)),$(9)))) \
	  if [ $$$$status = 0 ]; then echo "PASS clock slew: every corner and mode"; \
	  else echo "FAIL clock slew: $$$$(grep -h '^FAIL clock slew' $$($(8))/clock_slew_*_*.log | awk '$$$$(NF-1) + 0 > worst { worst = $$$$(NF-1) + 0; line = $$$$0 } END { print line }' | sed 's/^FAIL clock slew: //')"; fi; \
	  exit $$$$status

$(1)-check-vt-share: $(3)
	mkdir -p $$($(8))
	openroad -python -exit -no_init scripts/check_vt_share.py $$($(4)) $(BANK_SLVT_LIMIT_PCT) $$($(8))/vt_share.txt
endef
$(eval $(call level_own_checks,bank,merge_bank,$(BANK_OUT)/final.done,BANK_CHECK_ODB,$(BANK_SPEF),constraints/merge_bank.sdc,BANK_LIBS,BANK_CHECKS,$(GRADE_OUT)))

# The own checks, seen to fail on a copy of the layout with one fault for each
# of them. The target passes only when all three fail.
BANK_FAULTS = $(BANK_OUT)/check_faults
.PHONY: bank-own-checks-faults
bank-own-checks-faults: $(BANK_OUT)/final.done
	rm -rf $(BANK_FAULTS) && mkdir -p $(BANK_FAULTS)
	openroad -python -exit -no_init scripts/own_check_faults.py $(BANK_CHECK_ODB) $(BANK_FAULTS)/faulty.odb
	$(MAKE) --no-print-directory -k bank-own-checks BANK_CHECK_ODB=$(BANK_FAULTS)/faulty.odb BANK_CHECKS=$(BANK_FAULTS) \
	  > $(BANK_FAULTS)/checks.log 2>&1; \
	  grep -E '^(PASS|FAIL)' $(BANK_FAULTS)/checks.log; \
	  for check in 'clock trunk' 'clock slew' 'vt share'; do grep -q "^FAIL $$check" $(BANK_FAULTS)/checks.log || exit 1; done; \
	  ! grep -q '^PASS' $(BANK_FAULTS)/checks.log

# Early sign-off of the placed partition
.PHONY: bank-early
bank-early: $(BANK_OUT)/place.done
	signoff run signoff/merge_bank.toml --early $(BANK_OUT)/merge_bank_placed.odb --out $(BANK_OUT)/signoff_early -j $(NUM_CORES)

.PHONY: bank-clean
bank-clean:
	rm -rf $(BANK_OUT)
