# make signoff: every level from its sources to GDS, the sign-off command at each level and the own checks

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_RESULTS = $(SIGNOFF_OUT)/results
OWN_SIGNOFF = $(SIGNOFF_OUT)/own
OWN_THREADS ?= 2
SIGNOFF_RUN_FLAGS ?=

# One line a check in summary.txt, in this order. A check that leaves no
# result, because its build or the check itself stopped, counts as failed.
# The partition's sign-off runs first and on its own, because the top's
# reads its report whatever its verdict.
SIGNOFF_CHECKS = merge_bank ferrite_glu flat_timing hierarchy_skew combined_ir_drop \
  check_clock_trunk check_clock_slew vt_share top_clock_trunk top_clock_slew top_vt_share \
  four_state scan_shift_bank scan_shift_top handoff

# $(call result,NAME,STATUS,FIGURE) writes the check's line and passes its status on
define result
	mkdir -p $(SIGNOFF_RESULTS); \
	if [ "$(2)" = 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	printf '%-16s %s  %s\n' $(1) $$verdict "$(3)" > $(SIGNOFF_RESULTS)/$(1).txt; \
	[ "$(2)" = 0 ]
endef

.PHONY: signoff signoff-levels
signoff:
	rm -rf $(SIGNOFF_RESULTS)
	-$(MAKE) --no-print-directory -k signoff-check-merge_bank
	-$(MAKE) --no-print-directory -k $(addprefix signoff-check-,$(filter-out merge_bank,$(SIGNOFF_CHECKS)))
	@for check in $(SIGNOFF_CHECKS); do \
	  cat $(SIGNOFF_RESULTS)/$$check.txt 2>/dev/null || printf '%-16s FAIL  no result, its build or run stopped\n' $$check; \
	done > $(SIGNOFF_OUT)/summary.txt
	@cat $(SIGNOFF_OUT)/summary.txt
	@! grep -q ' FAIL ' $(SIGNOFF_OUT)/summary.txt

# Every level to GDS, the partition's ECO and views included
signoff-levels: bank-final bank-views top-final top-views

# Sign-off command
# SIGNOFF_RUN_FLAGS=--release makes each level's run a release run, which
# judges the release bars as well (nothing may be open), so that a release
# from a clean checkout is one make signoff.
# OPEN and PARTIAL exit 0, but only SIGNOFF PASS signs a level off. The
# verdict line reads "SIGNOFF PASS <level>: ..."; the first clean run of
# make signoff compared the text before the colon with "SIGNOFF PASS" and
# so failed a level that had passed.
define signoff_level
.PHONY: signoff-check-$(1)
signoff-check-$(1): $(2)
	mkdir -p $(SIGNOFF_OUT)
	status=0; signoff run signoff/$(1).toml $(SIGNOFF_RUN_FLAGS) --out $(SIGNOFF_OUT)/$(1) -j $(NUM_CORES) > $(SIGNOFF_OUT)/$(1).log 2>&1 || status=1; \
	  line=$$$$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL) ' $(SIGNOFF_OUT)/$(1).log | tail -1); \
	  case "$$$$line" in "SIGNOFF PASS $(1): "*) ;; *) status=1;; esac; \
	  $$(call result,$(1),$$$$status,$$$${line:-no verdict})
endef
$(eval $(call signoff_level,merge_bank,bank-final bank-views))
$(eval $(call signoff_level,ferrite_glu,signoff-levels))

# Flat timing across the hierarchy
# One sta session for each corner and mode. The partition's SRAM views join
# the top's list, and its timing view leaves it, since the partition is read
# as its netlist.
FLAT_OUT = $(OWN_SIGNOFF)/flat
FLAT_SESSIONS = slow_func slow_shift fast_func fast_shift
FLAT_BANK_MACROS = $(shell sed -n 's/^export GRADE_MACRO_LIBS = //p' $(GRADE_OUT)/merge_bank.mk)
FLAT_LIBS_slow = $(filter-out %/merge_bank_ss.lib,$(shell sed -n 's/^export SS_LIB_FILES = //p' $(GRADE_OUT)/ferrite_glu.mk)) $(FLAT_BANK_MACROS)
FLAT_LIBS_fast = $(filter-out %/merge_bank_ff.lib,$(shell sed -n 's/^export FF_LIB_FILES = //p' $(GRADE_OUT)/ferrite_glu.mk)) $(FLAT_BANK_MACROS)
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef

# $(call flat_session,ROLE,MODE,OUT,TOP_NETLIST[,TOP_SPEF])
define flat_session
	FLAT_ROLE=$(1) FLAT_MODE=$(2) FLAT_LIBS="$(FLAT_LIBS_$(1))" FLAT_TOP_NETLIST=$(4) FLAT_TOP_SPEF=$(or $(5),$(FLAT_TOP_SPEF)) \
	  FLAT_BANK_NETLIST=$(BANK_RESULTS)/6_final.v FLAT_BANK_SPEF=$(BANK_RESULTS)/6_final.spef \
	  FLAT_BANK_INSTANCES="u_bank0 u_bank1 u_bank2 u_bank3" FLAT_SDC=constraints/ferrite_glu.sdc \
	  FLAT_OUT=$(3) GRADE_DIR=$(GRADE_OUT) \
	  timeout 3600 sta -no_init -no_splash -threads $(OWN_THREADS) -exit scripts/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1
endef

# The sessions always end here, so that the skew check reads their tables
# even when timing fails. Each log keeps its own verdict.
$(FLAT_OUT)/sessions.done: signoff-levels
	rm -rf $(FLAT_OUT) && mkdir -p $(FLAT_OUT)
	$(foreach role,slow fast,$(foreach mode,func shift,$(call flat_session,$(role),$(mode),$(FLAT_OUT),$(FLAT_TOP_NETLIST)) || true;$(newline)))
	touch $@

define newline


endef

.PHONY: signoff-check-flat_timing signoff-check-hierarchy_skew
signoff-check-flat_timing: $(FLAT_OUT)/sessions.done
	status=0; for session in $(FLAT_SESSIONS); do \
	  grep -h '^PASS flat timing' $(FLAT_OUT)/$$session.log 2>/dev/null || { status=1; \
	    grep -h '^FAIL flat timing' $(FLAT_OUT)/$$session.log 2>/dev/null || echo "FAIL flat timing: $$session left no verdict"; }; \
	done; \
	figure=$$(cat $(FLAT_OUT)/summary_*.txt 2>/dev/null | awk '{ if (setup == "" || $$4 < setup) setup = $$4; if (hold == "" || $$10 < hold) hold = $$10 } \
	  END { printf "setup WNS %s ps, hold WNS %s ps over %d sessions", setup, hold, NR }'); \
	$(call result,flat_timing,$$status,$$figure)

# Skew through the hierarchy, from the flat sessions' boundary tables
HIERARCHY_SKEW_PS = 100
signoff-check-hierarchy_skew: $(FLAT_OUT)/sessions.done
	status=0; python3 scripts/hierarchy_skew.py $(FLAT_OUT) $(addprefix --session ,$(FLAT_SESSIONS)) \
	  --limit-ps $(HIERARCHY_SKEW_PS) --report $(FLAT_OUT)/hierarchy_skew.txt > $(FLAT_OUT)/hierarchy_skew.log 2>&1 || status=1; \
	  tail -1 $(FLAT_OUT)/hierarchy_skew.log; \
	  $(call result,hierarchy_skew,$$status,$$(tail -1 $(FLAT_OUT)/hierarchy_skew.log | sed 's/^[A-Z]* hierarchy skew: //'))

# Static drop of both levels on each rail
COMBINED_IR_OUT = $(OWN_SIGNOFF)/combined_ir
combined_ir = python3 scripts/combined_ir.py --bank-odb $(BANK_OUT)/merge_bank_final.odb --top-odb $(TOP_OUT)/ferrite_glu_final.odb \
  --platform $(KIT) --grade-dir $(GRADE_OUT) --threads $(OWN_THREADS)

.PHONY: signoff-check-combined_ir_drop
signoff-check-combined_ir_drop: signoff-levels
	rm -rf $(COMBINED_IR_OUT) && mkdir -p $(COMBINED_IR_OUT)
	status=0; $(combined_ir) --out $(COMBINED_IR_OUT) > $(COMBINED_IR_OUT)/check.log 2>&1 || status=1; \
	  cat $(COMBINED_IR_OUT)/check.log; \
	  $(call result,combined_ir_drop,$$status,$$(tail -1 $(COMBINED_IR_OUT)/check.log | sed 's/^[A-Z]* combined ir: //'))

# Own checks of the other areas, on the final layouts
# $(call own_check,NAME,MAKE_ARGUMENTS,PATTERN)
define own_check
.PHONY: signoff-check-$(1)
signoff-check-$(1): signoff-levels
	mkdir -p $(OWN_SIGNOFF)
	status=0; $$(MAKE) --no-print-directory $(2) > $(OWN_SIGNOFF)/$(1).log 2>&1 || status=1; \
	  figure=$$$$(grep -E '$(3)' $(OWN_SIGNOFF)/$(1).log | tail -1); [ -n "$$$$figure" ] || status=1; \
	  $$(call result,$(1),$$$$status,$$$${figure:-no verdict in $(OWN_SIGNOFF)/$(1).log})
endef
$(eval $(call own_check,check_clock_trunk,bank-check-clock-trunk,^(PASS|FAIL) clock trunk))
$(eval $(call own_check,check_clock_slew,bank-check-clock-slew,^(PASS|FAIL) clock slew))
$(eval $(call own_check,vt_share,bank-check-vt-share,^(PASS|FAIL) vt share))
$(eval $(call own_check,top_clock_trunk,top-check-clock-trunk,^(PASS|FAIL) clock trunk))
$(eval $(call own_check,top_clock_slew,top-check-clock-slew,^(PASS|FAIL) clock slew))
$(eval $(call own_check,top_vt_share,top-check-vt-share,^(PASS|FAIL) vt share))
$(eval $(call own_check,four_state,four-state,^FOUR-STATE (PASS|FAIL)))
$(eval $(call own_check,scan_shift_bank,scan-shift-bank SCAN_BANK_ODB=$(BANK_OUT)/merge_bank_final.odb,^SCAN-SHIFT (PASS|FAIL)))
$(eval $(call own_check,scan_shift_top,scan-shift-top SCAN_TOP_ODB=$(TOP_OUT)/ferrite_glu_final.odb SCAN_TOP_BANK_ODB=$(BANK_OUT)/merge_bank_final.odb,^SCAN-SHIFT (PASS|FAIL)))

# Hand-off views of both levels, with the clock trunk reports and the
# manifest. Its row fails when a view is missing or empty.
$(eval $(call own_check,handoff,handoff,^handoff: ))

# Own checks on bad inputs
# Flat timing and skew read a copy of the top netlist with eight delay cells
# in the clock of u_bank1. Their new nets have no parasitics, which flat
# timing must report, and they delay every register of that copy by some
# 300 ps, which the skew check must report. The drop check is fed at one
# point for each rail instead of the configuration's bumps.
OWN_FAULTS = $(OWN_SIGNOFF)/faults
.PHONY: signoff-own-faults
signoff-own-faults: signoff-levels
	rm -rf $(OWN_FAULTS) && mkdir -p $(OWN_FAULTS)/flat $(OWN_FAULTS)/combined_ir
	python3 tests/cases/clock_delay_fault.py $(FLAT_TOP_NETLIST) $(OWN_FAULTS)/ferrite_glu.v u_bank1 8
	! $(call flat_session,slow,func,$(OWN_FAULTS)/flat,$(OWN_FAULTS)/ferrite_glu.v)
	grep '^FAIL flat timing: .*loaded nets without parasitics' $(OWN_FAULTS)/flat/slow_func.log
	grep -q '^fault_' $(OWN_FAULTS)/flat/slow_func.unannotated.txt
	! python3 scripts/hierarchy_skew.py $(OWN_FAULTS)/flat --session slow_func --limit-ps $(HIERARCHY_SKEW_PS) \
	  --report $(OWN_FAULTS)/flat/hierarchy_skew.txt > $(OWN_FAULTS)/flat/hierarchy_skew.log
	grep '^FAIL hierarchy skew' $(OWN_FAULTS)/flat/hierarchy_skew.log
	awk '$$2 == "u_bank1" && ($$4 > $(HIERARCHY_SKEW_PS) || $$4 < -$(HIERARCHY_SKEW_PS))' $(OWN_FAULTS)/flat/hierarchy_skew.txt | grep u_bank1
	! $(combined_ir) --sources tests/cases/combined_ir_one_feed.txt --out $(OWN_FAULTS)/combined_ir > $(OWN_FAULTS)/combined_ir.log 2>&1
	cat $(OWN_FAULTS)/combined_ir.log
	grep -q '^FAIL combined ir: .* over ' $(OWN_FAULTS)/combined_ir.log
	@echo "signoff-own-faults: flat timing, hierarchy skew and combined ir failed on their bad inputs, as they must"
