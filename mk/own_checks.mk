# Own checks beside signoff: four-state reset simulation and scan shift

OWN_OUT := $(BUILD)/own

# Four-state simulation after reset
# FOUR_STATE_REPLACE names files that stand in for the RTL files of the same
# name, for a planted fault or a copy that Icarus can read.
# FOUR_STATE_ELABORATE names modules that Yosys elaborates into plain Verilog
# first, which is only a stopgap for RTL that Icarus cannot read yet.
FOUR_STATE_OUT ?= $(OWN_OUT)/four_state
FOUR_STATE_REPLACE ?=
FOUR_STATE_ELABORATE ?=
FOUR_STATE_ELABORATED = $(foreach module,$(FOUR_STATE_ELABORATE),$(OWN_OUT)/elaborated/$(module).sv)
FOUR_STATE_STANDINS = $(FOUR_STATE_REPLACE) $(FOUR_STATE_ELABORATED)
FOUR_STATE_RTL = $(filter-out $(addprefix rtl/,$(notdir $(FOUR_STATE_STANDINS))),$(wildcard rtl/*.sv)) $(FOUR_STATE_STANDINS)
FOUR_STATE_SOURCES = $(FOUR_STATE_RTL) $(wildcard rtl/macro_models/*.sv) scripts/four_state_icg.sv scripts/four_state_tb.sv

.PHONY: four-state four-state-fault
four-state: $(FOUR_STATE_ELABORATED)
	@rm -rf $(FOUR_STATE_OUT)
	@mkdir -p $(FOUR_STATE_OUT)
	@iverilog -g2012 -s four_state_tb -o $(FOUR_STATE_OUT)/four_state.vvp $(FOUR_STATE_SOURCES) \
	  > $(FOUR_STATE_OUT)/compile.log 2>&1 \
	  || { grep -E ': (error|syntax error)' $(FOUR_STATE_OUT)/compile.log | sort -u -t: -k1,2 | head -40; \
	       echo "FOUR-STATE FAIL: Icarus does not accept the sources, see $(FOUR_STATE_OUT)/compile.log"; exit 1; }
	@timeout 300 vvp -n $(FOUR_STATE_OUT)/four_state.vvp > $(FOUR_STATE_OUT)/run.log 2>&1; \
	  status=$$?; \
	  grep -v '^[^ ]*: \$$finish called' $(FOUR_STATE_OUT)/run.log | tail -22; \
	  verdict=$$(grep -E '^FOUR-STATE (PASS|FAIL)' $(FOUR_STATE_OUT)/run.log | tail -1); \
	  [ $$status -eq 0 ] || echo "FOUR-STATE FAIL: vvp ended with status $$status"; \
	  [ $$status -eq 0 ] && [ "$${verdict%%:*}" = "FOUR-STATE PASS" ]

ELABORATE_SOURCES = $(wildcard rtl/*.sv) $(wildcard rtl/macro_models/*.sv) scripts/four_state_icg.sv
$(OWN_OUT)/elaborated/%.sv: rtl/%.sv FORCE
	@mkdir -p $(dir $@)
	yosys -q -l $@.log -p 'read_slang --top $* $(ELABORATE_SOURCES); hierarchy -top $*; proc; opt_clean; write_verilog -noattr $@' > /dev/null

# The same check on a copy of the drain engine whose current entry has lost
# its reset. It passes only when the simulation runs and reports unknowns.
FOUR_STATE_FAULT_OUT = $(OWN_OUT)/four_state_fault
four-state-fault:
	@rm -rf $(FOUR_STATE_FAULT_OUT)
	@mkdir -p $(FOUR_STATE_FAULT_OUT)/rtl
	sed -f tests/cases/four_state_fault.sed rtl/bank_drain.sv > $(FOUR_STATE_FAULT_OUT)/rtl/bank_drain.sv
	@! cmp -s rtl/bank_drain.sv $(FOUR_STATE_FAULT_OUT)/rtl/bank_drain.sv || { echo "four-state-fault: the fault was not planted"; exit 1; }
	@! $(MAKE) --no-print-directory four-state FOUR_STATE_OUT=$(FOUR_STATE_FAULT_OUT)/sim \
	  'FOUR_STATE_REPLACE=$(FOUR_STATE_REPLACE) $(FOUR_STATE_FAULT_OUT)/rtl/bank_drain.sv'
	@grep -q '^FOUR-STATE FAIL: [1-9][0-9]* unknown samples' $(FOUR_STATE_FAULT_OUT)/sim/run.log \
	  || { echo "four-state-fault: the check did not find the planted fault"; exit 1; }
	@echo "four-state-fault: the check failed on the planted fault, as it must"
