# Tool commands of the flow

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck

# Synthesis
SYNTH = $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/synth.record.json tools/synth.tcl

# Place and route
PNR = $(PNR_TOOL) -threads $(FLOW_THREADS) -no_splash -no_init -exit

# Equivalence
EQUIV_BUDGET_S ?= 600
EQUIV = DESIGN_SOURCES="$(DESIGN_SOURCES)" EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) DESIGN_JSON=$(DESIGN_JSON) tools/equivalence.sh

TOOL_VERSIONS = for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL); do $$tool --version 2>&1 | head -1; done

# Testbench runs in the four-state simulator
.PHONY: bench-4state
bench-4state:
	tools/bench_poppy.sh
