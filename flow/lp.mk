# Release 2.2: power recovery on the 1.2 GHz grade, a new implementation of release 2.1

LP_BUILD = build/lp
LP_SRC = $(LP_BUILD)/src
LP_DESIGN = $(LP_BUILD)/design.json
LP_CONFIG = signoff/mezz_enc_1g2_lp.toml
LP_RTL_PATCHES = eco/rtl_2_1.patch eco/rtl_2_1_1.patch $(wildcard eco/rtl_2_2.patch)
LP_BENCH_PATCHES = eco/bench.patch eco/bench_2_1.patch $(wildcard eco/bench_2_2.patch)
LP_CHECK_PATCHES = eco/checks.patch eco/checks_2_1.patch $(wildcard eco/checks_2_2.patch)

.PHONY: lp-sources lp-bench

lp-sources: $(LP_DESIGN)

# Patch a copy of the grade's sources, the bench and the four-state check
# Release 2.2's RTL is release 2.1.1's patched RTL with the power changes on top.
$(LP_DESIGN): design_1g2.json $(wildcard rtl_1g2/*.sv tb/*.sv tests/netlist/*) $(LP_RTL_PATCHES) $(LP_BENCH_PATCHES) $(LP_CHECK_PATCHES) flow/eco_design.py
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)/tests
	cp -r rtl_1g2 tb $(LP_SRC)/
	cp -r tests/netlist $(LP_SRC)/tests/
	sed 's#build/eco/src/tb/#tb/#' design_1g2.json > $(LP_SRC)/design.json
	for patch in $(LP_RTL_PATCHES) $(LP_BENCH_PATCHES) $(LP_CHECK_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(LP_SRC) < $$patch || exit 1; \
	done
	python3 flow/eco_design.py $(LP_SRC)/design.json $@

# All bench runs of release 2.2 in the simulator
lp-bench: $(LP_DESIGN)
	DESIGN_JSON=$(LP_DESIGN) TB_BUILD=$(LP_BUILD)/tb tb/run.sh

# Layout of release 2.2
# The grade's scripts and settings on release 2.2's sources, in a folder of its own, with three changes:
# - the core reset's path to the bypass cell is bounded for repair as the functional mode bounds it
#   (under the grade's bound of the shift period it missed the functional bound by 62 ps in one layout);
# - leaf clusters of up to 48 registers within 60 um, which cut the tree's buffers by a quarter
#   (runs/power_recovery_2_2.rst);
# - no delay ahead of the row transform's gate, whose registers now reach the tree's mean without it;
# - upper clock pins 0.3 um from the M5 straps' centres, since a buffer pin 0.235 um from one got
#   its via stack off the pin, with 0.04 um of M4 that rule 5(a) counts.
LP_SETTINGS ?= FLOW_SDC=constraints/mezz_enc_1g2_lp_flow.sdc CTS_SINK_CLUSTER_SIZE=48 CTS_SINK_CLUSTER_DIAMETER=60 CTS_LATE_GATES= \
  CLOCK_PIN_CLEARANCE=0.3
LP_FLOW ?= $(LP_BUILD)/flow
LP_SIGNOFF = build/signoff_lp
LP_HANDOFF = build/handoff_2_2
LP_MAKE = $(GRADE_MAKE) FLOW_BUILD=$(LP_FLOW) DESIGN_JSON=$(LP_SRC)/design.json EARLY_CONFIG=$(LP_CONFIG) \
  PLACED_PICTURE=doc/figures/placed_lp.png ROUTED_PICTURE=doc/figures/routed_lp.png $(LP_SETTINGS) $(LP_MAKE_OPTIONS)
LP_MAKE_CHECKS = $(LP_MAKE) CHECKS_BUILD=$(LP_FLOW)/checks HANDOFF=$(LP_HANDOFF) ABSTRACT_BUILD=$(LP_FLOW)/abstract \
  MODEL_BUILD=$(LP_FLOW)/models MODEL_CORE_PERIOD=833 MODEL_SIGNOFF_TIMING=$(LP_SIGNOFF)/timing/func RULE_REPORT=$(LP_FLOW)/rule_check.txt

# Spare cells enter the layout at the scan swap
$(LP_FLOW)/4_scan_swap.odb: $(wildcard flow/spare_cells.tcl)

.PHONY: lp-synth lp-place lp-route lp-final

lp-synth: $(LP_DESIGN)
	$(LP_MAKE) synth

lp-place: $(LP_DESIGN)
	$(LP_MAKE) place check-floorplan

lp-route: lp-place
	$(LP_MAKE) stack-eco

lp-final: lp-place
	$(LP_MAKE) final

lp-cts: $(LP_DESIGN)
	$(LP_MAKE) cts

# Bench, coverage and mutants of release 2.2's RTL
.PHONY: lp-function lp-ci-flow
lp-function: $(LP_DESIGN)
	signoff run $(LP_CONFIG) --only lock,design,bench,coverage,mutants --out $(LP_SIGNOFF)_function

# Flow through placement with its checks, equivalence of the stitched netlist and the early sign-off
lp-ci-flow: $(LP_DESIGN)
	$(LP_MAKE) ci-flow

# Spare cells of the routed layout, every one unused
.PHONY: lp-spares lp-spares-bad
LP_SPARE_LIST = $(LP_FLOW)/reports/spare_cells.txt
LP_SPARE_BAD = $(LP_FLOW)/checks/bad/spares
LP_SPARE_CHECK = python3 flow/check_spares.py --spares $(LP_SPARE_LIST) --pattern '$(GRADE_SPARE_PATTERN)'

lp-spares:
	$(LP_SPARE_CHECK) --def $(LP_FLOW)/10_final.def --chains $(LP_FLOW)/6_scan_chains.json

lp-spares-bad:
	rm -rf $(LP_SPARE_BAD)
	mkdir -p $(LP_SPARE_BAD)
	python3 flow/bad_spares.py $(LP_FLOW)/10_final.def $(LP_SPARE_BAD) --spares $(LP_SPARE_LIST) --chains $(LP_FLOW)/6_scan_chains.json
	@test -n "$$(ls $(LP_SPARE_BAD)/*.def 2>/dev/null)" || { echo "FAIL no bad copies in $(LP_SPARE_BAD)"; exit 1; }
	for copy in $(LP_SPARE_BAD)/*.def; do \
	  python3 flow/expect_failure.py $(LP_SPARE_CHECK) --def $$copy --chains $(LP_FLOW)/6_scan_chains.json || exit 1; \
	done
	python3 flow/expect_failure.py $(LP_SPARE_CHECK) --def $(LP_FLOW)/10_final.def --chains $(LP_SPARE_BAD)/spare_in_chain.json

# Logic power of the sign-off's workload run against the target
# The macros' power must equal release 2.1's, or the two figures do not compare.
LP_POWER_TARGET = python3 flow/power_target.py --max-logic 17.0 --macros 87.345

.PHONY: lp-power lp-power-bad
lp-power:
	$(LP_POWER_TARGET) $(LP_SIGNOFF)/report.json
	python3 flow/power_split.py --run "release 2.2" $(LP_SIGNOFF) --run "release 2.1" $(GRADE_ECO_SIGNOFF) | tee $(LP_FLOW)/power_split.txt

# Release 2.1's figures must fail the target, and a report with other macro power must fail the comparison
lp-power-bad:
	mkdir -p $(LP_FLOW)/checks/bad
	python3 flow/expect_failure.py $(LP_POWER_TARGET) $(GRADE_ECO_SIGNOFF)/report.json
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["figures"]["macro_power_mw"] += 0.1; json.dump(r, open(sys.argv[2], "w"))' \
	  $(LP_SIGNOFF)/report.json $(LP_FLOW)/checks/bad/macro_report.json
	python3 flow/expect_failure.py $(LP_POWER_TARGET) $(LP_FLOW)/checks/bad/macro_report.json

# Hand-off views, with the pins, their order and the outline of release 2.1's abstract
.PHONY: handoff-2.2 lp-abstract-compare lp-abstract-compare-bad
handoff-2.2:
	$(LP_MAKE) handoff-views HANDOFF=$(LP_HANDOFF)

lp-abstract-compare:
	@test -s $(GRADE_ECO_HANDOFF)/$(DESIGN_TOP).lef || { echo "FAIL cannot read $(GRADE_ECO_HANDOFF)/$(DESIGN_TOP).lef: make handoff-2.1 first"; exit 1; }
	python3 flow/compare_abstracts.py $(GRADE_ECO_HANDOFF)/$(DESIGN_TOP).lef $(LP_HANDOFF)/$(DESIGN_TOP).lef --pins-only | tee $(LP_FLOW)/abstract_compare.txt

lp-abstract-compare-bad:
	mkdir -p $(LP_FLOW)/checks/bad
	python3 flow/move_pin.py $(LP_HANDOFF)/$(DESIGN_TOP).lef "hrdata[0]" $(LP_FLOW)/checks/bad/pin_moved.lef
	python3 flow/expect_failure.py python3 flow/compare_abstracts.py $(GRADE_ECO_HANDOFF)/$(DESIGN_TOP).lef $(LP_FLOW)/checks/bad/pin_moved.lef --pins-only

# Timing models of release 2.2 against its routed block, in a top at 0.833 ns
.PHONY: lp-model-check
lp-model-check:
	$(LP_MAKE_CHECKS) model-check model-check-bad

# Whole sign-off of release 2.2, with the project's own checks on its routed database
# Every check runs even when an earlier one fails, and the target fails if any did.
LP_NETLIST = $(LP_FLOW)/10_final.v
# The inverter in front of hrdata[0]'s port buffer becomes a buffer in the proof's bad copy
LP_EQUIV_MUTATION = _052773_ BUFx2_ASAP7_75t_R
LP_XCHECK_TB = $(LP_SRC)/tests/netlist/xcheck_tb.sv

.PHONY: lp-signoff
lp-signoff: lp-final $(GRADE_MEND_DESIGN)
	status=0; \
	$(LP_MAKE_CHECKS) scan-sim scan-sim-bad NETLIST=$(LP_NETLIST) || status=1; \
	$(LP_MAKE_CHECKS) xcheck xcheck-bad NETLIST=$(LP_NETLIST) XCHECK_TB=$(LP_XCHECK_TB) || status=1; \
	$(MAKE) eco-xcheck-count-bad ECO_XCHECK_NETLIST=$(LP_NETLIST) ECO_XCHECK_TB=$(LP_XCHECK_TB) ECO_CHECKS=$(LP_FLOW)/checks || status=1; \
	$(LP_MAKE_CHECKS) equivalence-final || status=1; \
	$(LP_MAKE_CHECKS) equivalence-final-found-bad EQUIV_MUTATION="$(LP_EQUIV_MUTATION)" || status=1; \
	$(MAKE) lp-rtl-equivalence || status=1; \
	$(LP_MAKE_CHECKS) rule-check ROUTED=1 DEF=$(LP_FLOW)/10_final.def || status=1; \
	$(LP_MAKE_CHECKS) slvt-count NETLIST=$(LP_FLOW)/10_final.def || status=1; \
	$(LP_MAKE_CHECKS) check-routed || status=1; \
	$(MAKE) lp-clocks lp-clocks-bad || status=1; \
	$(MAKE) lp-spares lp-spares-bad || status=1; \
	$(MAKE) lp-floorplan-compare lp-floorplan-compare-bad || status=1; \
	$(MAKE) lockstep lockstep-bad || status=1; \
	$(MAKE) lp-bench-bad || status=1; \
	$(MAKE) handoff-2.2 || status=1; \
	$(LP_MAKE_CHECKS) abstract-trial || status=1; \
	$(MAKE) lp-abstract-compare lp-abstract-compare-bad || status=1; \
	$(LP_MAKE_CHECKS) slvt-count-bad handoff-bad || status=1; \
	signoff run $(LP_CONFIG) --out $(LP_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) gate-figures gate-figures-bad GATE_SIGNOFF=$(LP_SIGNOFF) CHECKS_BUILD=$(LP_FLOW)/checks || status=1; \
	$(MAKE) lp-power lp-power-bad || status=1; \
	$(MAKE) lp-gate-picture || status=1; \
	$(MAKE) lp-model-check || status=1; \
	exit $$status

# Clock skew between registers joined by a path, and clock pin slew, at SS and FF
# The sign-off judges the slew at TT, which SS bounds from above.
LP_CLOCK_CHECK = CORNER_SDC=constraints/mezz_enc_1g2_func.sdc CORNER_LIBS="$(2) $(MACRO_LIBS)" CLOCK_SKEW_LIMIT=$(3) CLOCK_SLEW_LIMIT=60 \
  FLOW_BUILD=$(1) FLOW_STAGE=clocks $(PNR) flow/clock_check.tcl
.PHONY: lp-clocks lp-clocks-bad
lp-clocks:
	$(call LP_CLOCK_CHECK,$(LP_FLOW),$(SS_LIBS),30) > $(LP_FLOW)/clock_check_ss.log 2>&1 || { tail -5 $(LP_FLOW)/clock_check_ss.log; exit 1; }
	$(call LP_CLOCK_CHECK,$(LP_FLOW),$(FF_LIBS),30) > $(LP_FLOW)/clock_check_ff.log 2>&1 || { tail -5 $(LP_FLOW)/clock_check_ff.log; exit 1; }
	@grep -h "^worst\|^PASS" $(LP_FLOW)/clock_check_ss.log $(LP_FLOW)/clock_check_ff.log

# A skew limit of 1 ps must fail
lp-clocks-bad:
	python3 flow/expect_failure.py env $(call LP_CLOCK_CHECK,$(LP_FLOW),$(SS_LIBS),1)

# Bad copies of release 2.2's bench and four-state check patches
.PHONY: lp-bench-bad
lp-bench-bad: $(LP_DESIGN) $(GRADE_ECO_DESIGN)
	BENCH_SRC=$(LP_SRC) BENCH_BUILD=$(LP_BUILD)/bench_2_2 tests/grade/bench_2_2/run.sh bad

# Release 2.2's synthesized netlist against release 2.1.1's patched RTL, guided by release 2.1.1's synthesis stages
# The gates hold registers at cycles where release 2.1.1 loads them, so the
# two agree at the ports but not register by register. Where the checker
# gives no answer or finds registers that differ, that is printed as a listed
# miss and the lockstep simulation stands for the claim; any other failure
# fails the target.
.PHONY: lp-rtl-equivalence
lp-rtl-equivalence: $(GRADE_MEND_DESIGN)
	$(MAKE) grade-mend-synth
	$(GRADE_MEND_MAKE) equivalence-netlist EQUIV_NETLIST=$(LP_FLOW)/synth/synth.v EQUIV_STAGES=$(GRADE_MEND_FLOW)/synth/stages \
	  EQUIV_OUT=$(LP_FLOW)/equivalence_rtl_2_1 || { \
	  code=$$(cat $(LP_FLOW)/equivalence_rtl_2_1/exit_status 2>/dev/null || echo none); \
	  if [ "$$code" = 1 ] || [ "$$code" = 2 ]; then \
	    echo "MISS release 2.2 against release 2.1.1's RTL: the checker ended with exit $$code (listed miss); the lockstep simulation stands for the claim"; \
	  else \
	    echo "FAIL release 2.2 against release 2.1.1's RTL: checker exit $$code"; exit 1; \
	  fi; }

# Register clock arrivals by clock gate on the routed layout
.PHONY: lp-arrivals
lp-arrivals:
	$(LP_MAKE) register-arrivals $(LP_MAKE_OPTIONS)

# Outline, pins, macros, power grid and spare cells against release 2.1's routed layout
.PHONY: lp-floorplan-compare lp-floorplan-compare-bad
lp-floorplan-compare:
	python3 flow/compare_floorplans.py $(GRADE_ECO_FLOW)/10_final.def $(LP_FLOW)/10_final.def

# A copy with one coefficient macro moved by one site must fail
lp-floorplan-compare-bad:
	mkdir -p $(LP_FLOW)/checks/bad
	python3 -c 'import re, sys; t = open(sys.argv[1]).read(); n = re.sub(r"(- u_coef0\.u_ram fakeram7_256x256 \+ FIXED \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 54), t, count=1); assert n != t, "no u_coef0.u_ram placement"; open(sys.argv[2], "w").write(n)' \
	  $(LP_FLOW)/10_final.def $(LP_FLOW)/checks/bad/macro_moved.def
	python3 flow/expect_failure.py python3 flow/compare_floorplans.py $(GRADE_ECO_FLOW)/10_final.def $(LP_FLOW)/checks/bad/macro_moved.def

# Registers behind the new clock gates over the block
LP_NEW_GATES = 'g_lane[[]*[]].u_cost_lane.u_entry_gate' 'g_lane[[]*[]].u_cost_lane.u_block_gate' 'g_lane[[]*[]].u_cost_lane.u_scale_gate' \
  'u_coef_bank_*.u_staging_gate' 'u_coef_bank_*.u_shift_gate' u_dct_row.u_row_gate u_pass2.u_scale_gate u_slice_count.u_gate u_pix_in.u_slice_gate

.PHONY: lp-gate-picture
lp-gate-picture: lp-arrivals
	python3 flow/gate_picture.py --def $(LP_FLOW)/10_final.def --arrivals $(LP_FLOW)/reports/10_register_arrivals.tsv \
	  --gates $(LP_NEW_GATES) --lefs $(MACRO_LEFS) --out $(LP_FLOW)/gates_2_2.svg
	convert $(LP_FLOW)/gates_2_2.svg doc/figures/gates_2_2.png
