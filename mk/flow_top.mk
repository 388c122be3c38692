# ferrite_glu top flow: synthesis, floorplan, placement

TOP_OUT := $(BUILD)/ferrite_glu
TOP_RESULTS := $(TOP_OUT)/results/asap7/ferrite_glu/base
TOP_LOGS := $(TOP_OUT)/logs/asap7/ferrite_glu/base
TOP_REPORTS := $(TOP_OUT)/reports/asap7/ferrite_glu/base
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/ferrite_glu/config.mk \
  PROJECT_ROOT=$(PROJECT) WORK_HOME=$(TOP_OUT) FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(TOP_DONT_USE)' \
  $(if $(TOP_GRADE),GRADE_DIR=$(TOP_GRADE)) $(if $(TOP_BANK_VIEWS),BANK_VIEWS=$(TOP_BANK_VIEWS))

TOP_RTL = $(filter-out rtl/bank_%.sv rtl/merge_bank.sv rtl/ram_64x256.sv rtl/regfile_128x64.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SYNTH_INPUTS = $(TOP_RTL) flow/ferrite_glu/config.mk constraints/ferrite_glu.sdc $(GRADE_OUT)/ferrite_glu.mk
TOP_FLOORPLAN_INPUTS = flow/ferrite_glu/floorplan.py flow/ferrite_glu/macros.tcl flow/ferrite_glu/pins.tcl \
  flow/ferrite_glu/pdn.tcl flow/ferrite_glu/post_pdn.tcl flow/common/scan_swap.tcl flow/common/flow_checks.tcl
TOP_PLACE_INPUTS = flow/ferrite_glu/post_global_place.tcl flow/common/flow_checks.tcl

# Each stage hashes its inputs, with the same rule as the partition's flow
$(TOP_OUT)/synth.sha: FORCE $(GRADE_OUT)/ferrite_glu.mk
	$(call content_hash,$(TOP_SYNTH_INPUTS))

$(TOP_OUT)/floorplan.sha: FORCE
	$(call content_hash,$(TOP_FLOORPLAN_INPUTS))

$(TOP_OUT)/place.sha: FORCE
	$(call content_hash,$(TOP_PLACE_INPUTS))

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
	REPORT_ODB=$(TOP_OUT)/ferrite_glu_placed.odb REPORT_SDC=constraints/ferrite_glu.sdc \
	  REPORT_OUT=$(TOP_OUT)/place SLOW_LIB_FILES="$(TOP_SLOW_LIBS)" PLATFORM_DIR=$(KIT) \
	  openroad -no_init -exit -threads $(NUM_CORES) flow/common/place_report.tcl > $(TOP_OUT)/place_report.log 2>&1
	cat $(TOP_OUT)/place/place_report.txt
	touch $@

.PHONY: top-place
top-place: $(TOP_OUT)/place.done

# Floorplan and scan targets of the placed top
.PHONY: top-check-floorplan
top-check-floorplan: $(TOP_OUT)/place.done
	openroad -python -exit -no_init scripts/check_floorplan.py ferrite_glu flow/ferrite_glu/config.mk \
	  $(TOP_OUT)/ferrite_glu_placed.odb

.PHONY: top-clean
top-clean:
	rm -rf $(TOP_RESULTS) $(TOP_LOGS) $(TOP_REPORTS) $(TOP_OUT)/objects $(TOP_OUT)/*.done $(TOP_OUT)/*.sha $(TOP_OUT)/plan
