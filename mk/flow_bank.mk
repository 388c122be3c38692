# merge_bank partition flow: grade setup, synthesis, floorplan, placement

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
BANK_REPAIR_INPUTS = flow/merge_bank/post_detail_place.tcl flow/merge_bank/post_repair_timing.tcl \
  flow/common/place_report.tcl flow/common/layout_image.py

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

# Grade setup
$(GRADE_OUT)/merge_bank.mk $(GRADE_OUT)/derate.tcl &: $(GRADE_OUT)/inputs.sha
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

# Early sign-off of the placed partition
.PHONY: bank-early
bank-early: $(BANK_OUT)/place.done
	signoff run signoff/merge_bank.toml --early $(BANK_OUT)/merge_bank_placed.odb --out $(BANK_OUT)/signoff_early -j $(NUM_CORES)

.PHONY: bank-clean
bank-clean:
	rm -rf $(BANK_OUT)
