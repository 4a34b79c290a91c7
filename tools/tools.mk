# Tool commands of the flow

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck

# Synthesis
SYNTH = $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/synth.record.json tools/synth.tcl

# Place and route
PNR = $(PNR_TOOL) -threads $(FLOW_THREADS) -no_splash -no_init -exit

# Hooks for the router's own commands, sourced by the layout scripts
PNR_NET_LAYERS = tools/net_layers.tcl
PNR_REPAIR_SETTINGS = tools/repair_settings.tcl
PNR_WIRING_CHECK = tools/wiring_check.tcl
export PNR_NET_LAYERS PNR_REPAIR_SETTINGS PNR_WIRING_CHECK

# Bounds of the tree builder, which spends skew on timing unless -max_skew holds it
PNR_CTS_OPTIONS = -max_skew $(CTS_MAX_SKEW) -max_sink_slew $(CTS_SINK_SLEW)
export PNR_CTS_OPTIONS

# Equivalence
EQUIV_BUDGET_S ?= 600
EQUIV = DESIGN_SOURCES="$(DESIGN_SOURCES)" EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) DESIGN_JSON=$(DESIGN_JSON) tools/equivalence.sh

TOOL_VERSIONS = for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL); do $$tool --version 2>&1 | head -1; done

# Testbench runs in the four-state simulator
.PHONY: bench-4state
bench-4state:
	tools/bench_poppy.sh

# Netlist simulations in Poppy
SCAN_SIM = tools/scan_sim.sh
XCHECK = tools/xcheck.sh

# Functional ECO: the router's own netlist update
PNR_ECO_NETLIST = tools/eco_netlist.tcl
export PNR_ECO_NETLIST
