# Release 1.1: the slice counter, applied by an ECO to release 1.0's routed database

ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_DESIGN = $(ECO_BUILD)/design.json
ECO_PATCHES = eco/rtl.patch $(wildcard eco/bench.patch eco/checks.patch)
ECO_CONFIG = signoff/mezz_enc-eco1.toml

.PHONY: eco-sources eco-bench eco-function

eco-sources: $(ECO_DESIGN)

# Patch a copy of the sources and the bench
$(ECO_DESIGN): design.json $(DESIGN_SOURCES) $(wildcard tb/*.sv tests/netlist/*) $(ECO_PATCHES) flow/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb design.json $(ECO_SRC)/
	cp -r tests/netlist $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 flow/eco_design.py $(ECO_SRC)/design.json $@

# All bench runs of the patched design in Verilator
eco-bench: $(ECO_DESIGN)
	DESIGN_JSON=$(ECO_DESIGN) TB_BUILD=$(ECO_BUILD)/tb tb/run.sh

# Sign-off of the patched design's bench, coverage and mutants
eco-function: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_eco_function

# ECO layout
# The release's layout stays in build/flow, whatever FLOW_BUILD a call gives.
RELEASE_FLOW = build/flow
ECO_FLOW = $(ECO_BUILD)/flow
ECO_START = $(RELEASE_FLOW)/10_final
ECO_STAGE = FLOW_BUILD=$(ECO_FLOW) ECO_START_DB=$(ECO_START).odb ECO_START_CHAINS=$(ECO_FLOW)/start_chains.txt \
  ECO_TARGET=$(ECO_FLOW)/eco_target.v FLOW_STAGE=$(1) $(PNR) flow/$(1).tcl > $(ECO_FLOW)/$(1).log 2>&1 || (tail -40 $(ECO_FLOW)/$(1).log; exit 1)

.PHONY: eco-synth eco-netlist eco-place eco-route eco-final

eco-synth: $(ECO_FLOW)/synth/synth.v

$(ECO_FLOW)/synth/synth.v: $(ECO_DESIGN) tools/synth.tcl $(FLOW_SDC)
	$(MAKE) -f flow/Makefile synth FLOW_BUILD=$(ECO_FLOW) DESIGN_JSON=$(ECO_SRC)/design.json

$(ECO_FLOW)/eco_target.v: $(ECO_FLOW)/synth/synth.v $(RELEASE_FLOW)/10_final.v flow/eco_target.py
	python3 flow/eco_target.py --synth $< --final $(RELEASE_FLOW)/10_final.v --chains $(RELEASE_FLOW)/6_scan_chains.json --out $@

eco-netlist: $(ECO_FLOW)/eco_1_netlist.odb

$(ECO_FLOW)/start_chains.txt: $(RELEASE_FLOW)/6_scan_chains.json flow/chain_lines.py
	python3 flow/chain_lines.py $< $@

$(ECO_FLOW)/eco_1_netlist.odb: $(ECO_FLOW)/eco_target.v $(ECO_FLOW)/start_chains.txt $(ECO_START).odb flow/eco_1_netlist.tcl flow/eco_clock.tcl $(PNR_ECO_NETLIST)
	$(call ECO_STAGE,eco_1_netlist)
	python3 flow/check_log.py $(ECO_FLOW)/eco_1_netlist.log

eco-place: $(ECO_FLOW)/eco_2_place.odb

$(ECO_FLOW)/eco_2_place.odb: $(ECO_FLOW)/eco_1_netlist.odb flow/eco_2_place.tcl flow/eco_clock.tcl flow/padding.tcl
	$(call ECO_STAGE,eco_2_place)
	python3 flow/check_log.py $(ECO_FLOW)/eco_2_place.log

eco-route: $(ECO_FLOW)/eco_3_route.odb

$(ECO_FLOW)/eco_3_route.odb: $(ECO_FLOW)/eco_2_place.odb flow/eco_3_route.tcl flow/padding.tcl flow/clock_layers.tcl flow/test_pin_setup.tcl $(PNR_WIRING_CHECK) $(PNR_NET_LAYERS)
	$(call ECO_STAGE,eco_3_route)
	python3 flow/check_log.py $(ECO_FLOW)/eco_3_route.log

# Final database, timing, GDS and picture of the ECO
# The release's final step runs unchanged on the ECO's routed database, which
# it reads under the name of the via-stack stage, and the release's targets
# run on the ECO's folder.
ECO_MAKE = $(MAKE) FLOW_BUILD=$(ECO_FLOW) DESIGN_JSON=$(ECO_SRC)/design.json ROUTED_PICTURE=doc/figures/routed_eco1.png \
  -o $(ECO_FLOW)/9_stack_eco.odb

$(ECO_FLOW)/10_final.odb: $(ECO_FLOW)/eco_3_route.odb flow/10_final.tcl flow/test_pin_setup.tcl flow/clock_layers.tcl
	ln -sfn eco_3_route.odb $(ECO_FLOW)/9_stack_eco.odb
	ln -sfn ../../flow/2_plan.json $(ECO_FLOW)/2_plan.json
	FLOW_BUILD=$(ECO_FLOW) FLOW_STAGE=10_final $(PNR) flow/10_final.tcl > $(ECO_FLOW)/10_final.log 2>&1 || (tail -40 $(ECO_FLOW)/10_final.log; exit 1)
	python3 flow/check_log.py $(ECO_FLOW)/10_final.log

eco-final: $(ECO_FLOW)/10_final.odb doc/figures/eco1_cells.png
	$(ECO_MAKE) final

# Start of the frozen check: release 1.0's routed DEF in a file of its own
ECO_START_DEF = $(ECO_BUILD)/start.def
ECO_FROZEN_LIST = signoff/mezz_enc-eco1.frozen.toml

$(ECO_START_DEF): $(RELEASE_FLOW)/10_final.def
	cp $< $@

# The release cells that the ECO removes, for the frozen check's except list
.PHONY: eco-frozen-list eco-frozen-list-check
eco-frozen-list: $(ECO_FLOW)/10_final.odb
	python3 flow/eco_frozen.py --change $(ECO_FLOW)/reports/eco_1_change.txt --displaced $(ECO_FLOW)/reports/eco_3_displaced_fill.txt --out $(ECO_FROZEN_LIST)

eco-frozen-list-check: $(ECO_FLOW)/10_final.odb
	python3 flow/eco_frozen.py --change $(ECO_FLOW)/reports/eco_1_change.txt --displaced $(ECO_FLOW)/reports/eco_3_displaced_fill.txt --out $(ECO_FLOW)/frozen_list.toml
	diff -q $(ECO_FROZEN_LIST) $(ECO_FLOW)/frozen_list.toml || { echo "FAIL $(ECO_FROZEN_LIST) is not the ECO's list: run make eco-frozen-list"; exit 1; }

# Hand-off views: release 1.1's from the ECO, release 1.0's in a folder of their own
RELEASE_HANDOFF = build/handoff_1_0
ECO_CHECKS = $(ECO_BUILD)/checks
ECO_SIGNOFF = build/signoff_eco
ECO_MAKE_CHECKS = $(ECO_MAKE) CHECKS_BUILD=$(ECO_CHECKS) HANDOFF=build/handoff ABSTRACT_BUILD=$(ECO_BUILD)/abstract \
  MODEL_BUILD=$(ECO_BUILD)/models MODEL_SIGNOFF_TIMING=$(ECO_SIGNOFF)/timing/func RULE_REPORT=$(ECO_FLOW)/rule_check.txt

.PHONY: handoff handoff-1.0 eco-abstract-compare eco-abstract-compare-bad eco-xcheck-count-bad eco-signoff

handoff: $(ECO_FLOW)/10_final.odb
	$(ECO_MAKE) handoff-views HANDOFF=build/handoff

handoff-1.0:
	$(MAKE) handoff-views HANDOFF=$(RELEASE_HANDOFF)

# Pins, outline and obstructions of release 1.1's abstract equal release 1.0's
eco-abstract-compare:
	python3 flow/compare_abstracts.py $(RELEASE_HANDOFF)/$(DESIGN_TOP).lef build/handoff/$(DESIGN_TOP).lef

# A copy with one pin moved by a track must fail
eco-abstract-compare-bad:
	mkdir -p $(ECO_CHECKS)/bad
	python3 flow/move_pin.py build/handoff/$(DESIGN_TOP).lef "hrdata[0]" $(ECO_CHECKS)/bad/pin_moved.lef
	python3 flow/expect_failure.py python3 flow/compare_abstracts.py $(RELEASE_HANDOFF)/$(DESIGN_TOP).lef $(ECO_CHECKS)/bad/pin_moved.lef

# Four-state reset check: one count flop with its D input open, and one with it tied low, must fail the SLICE_COUNT reads
ECO_XCHECK_TB = $(ECO_SRC)/tests/netlist/xcheck_tb.sv
ECO_XCHECK_NETLIST = $(ECO_FLOW)/10_final.v

eco-xcheck-count-bad: $(ECO_DESIGN)
	mkdir -p $(ECO_CHECKS)/bad
	python3 $(ECO_SRC)/tests/netlist/cut_count.py $(ECO_XCHECK_NETLIST) $(ECO_CHECKS)/bad/open_count.v
	python3 flow/expect_failure.py env XCHECK_TB=$(ECO_XCHECK_TB) $(XCHECK) $(ECO_CHECKS)/bad/open_count.v $(ECO_CHECKS)/bad/xcheck_open_count
	@grep -m 3 '^problem.*SLICE_COUNT' $(ECO_CHECKS)/bad/xcheck_open_count/xcheck.log
	@grep -q '^problem.*SLICE_COUNT reads .*with unknown bits' $(ECO_CHECKS)/bad/xcheck_open_count/xcheck.log || { echo "FAIL no SLICE_COUNT read saw the open D input"; exit 1; }
	python3 $(ECO_SRC)/tests/netlist/cut_count.py $(ECO_XCHECK_NETLIST) $(ECO_CHECKS)/bad/tied_count.v --flop 'u_slice_count.count_gray[1]' --tie 0
	python3 flow/expect_failure.py env XCHECK_TB=$(ECO_XCHECK_TB) $(XCHECK) $(ECO_CHECKS)/bad/tied_count.v $(ECO_CHECKS)/bad/xcheck_tied_count
	@grep -m 3 '^problem.*SLICE_COUNT' $(ECO_CHECKS)/bad/xcheck_tied_count/xcheck.log
	@grep -q '^problem.*SLICE_COUNT reads .*within the bound' $(ECO_CHECKS)/bad/xcheck_tied_count/xcheck.log || { echo "FAIL no SLICE_COUNT read saw the tied D input"; exit 1; }

# Whole sign-off of the ECO, with the project's own checks on its database
# Every check runs even when an earlier one fails, and the target fails if any did.
eco-signoff: eco-final $(ECO_START_DEF)
	status=0; \
	$(ECO_MAKE_CHECKS) scan-sim scan-sim-bad NETLIST=$(ECO_FLOW)/10_final.v || status=1; \
	$(ECO_MAKE_CHECKS) xcheck xcheck-bad NETLIST=$(ECO_FLOW)/10_final.v XCHECK_TB=$(ECO_XCHECK_TB) || status=1; \
	$(MAKE) eco-xcheck-count-bad || status=1; \
	$(ECO_MAKE_CHECKS) equivalence-final || status=1; \
	$(ECO_MAKE_CHECKS) rule-check ROUTED=1 DEF=$(ECO_FLOW)/10_final.def || status=1; \
	$(ECO_MAKE_CHECKS) slvt-count NETLIST=$(ECO_FLOW)/10_final.def || status=1; \
	$(ECO_MAKE_CHECKS) check-routed || status=1; \
	$(MAKE) handoff || status=1; \
	$(ECO_MAKE_CHECKS) abstract-trial || status=1; \
	$(MAKE) eco-abstract-compare eco-abstract-compare-bad || status=1; \
	$(ECO_MAKE_CHECKS) slvt-count-bad handoff-bad || status=1; \
	$(MAKE) eco-frozen-list-check count-sync count-sync-bad || status=1; \
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) gate-figures gate-figures-bad GATE_SIGNOFF=$(ECO_SIGNOFF) || status=1; \
	$(ECO_MAKE_CHECKS) model-check model-check-bad || status=1; \
	exit $$status

# Picture of the new cells over the block
doc/figures/eco1_cells.png: $(ECO_FLOW)/10_final.odb flow/eco_picture.py
	python3 flow/eco_picture.py --def $(ECO_FLOW)/10_final.def --change $(ECO_FLOW)/reports/eco_1_change.txt --lefs $(MACRO_LEFS) --out $(ECO_FLOW)/eco1_cells.svg
	convert $(ECO_FLOW)/eco1_cells.svg $@
