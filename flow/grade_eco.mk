# Release 2.1: a metal-only change on release 2.0's spare cells

GRADE_ECO_BUILD = build/eco_1g2
GRADE_ECO_SRC = $(GRADE_ECO_BUILD)/src
GRADE_ECO_DESIGN = $(GRADE_ECO_BUILD)/design.json
GRADE_ECO_CONFIG = signoff/mezz_enc_1g2-eco1.toml
GRADE_ECO_RTL_PATCHES = eco/rtl_2_1.patch
GRADE_ECO_BENCH_PATCHES = eco/bench.patch $(wildcard eco/bench_2_1.patch)
GRADE_ECO_CHECK_PATCHES = eco/checks.patch $(wildcard eco/checks_2_1.patch)

.PHONY: grade-eco-sources grade-eco-bench grade-eco-function

grade-eco-sources: $(GRADE_ECO_DESIGN)

# Patch a copy of the grade's sources, the bench and the four-state check
# The bench and check patches of release 2.1 apply on top of release 1.1's.
$(GRADE_ECO_DESIGN): design_1g2.json $(wildcard rtl_1g2/*.sv tb/*.sv tests/netlist/*) $(GRADE_ECO_RTL_PATCHES) $(GRADE_ECO_BENCH_PATCHES) $(GRADE_ECO_CHECK_PATCHES) flow/eco_design.py
	rm -rf $(GRADE_ECO_SRC)
	mkdir -p $(GRADE_ECO_SRC)/tests
	cp -r rtl_1g2 tb $(GRADE_ECO_SRC)/
	cp -r tests/netlist $(GRADE_ECO_SRC)/tests/
	sed 's#build/eco/src/tb/#tb/#' design_1g2.json > $(GRADE_ECO_SRC)/design.json
	for patch in $(GRADE_ECO_RTL_PATCHES) $(GRADE_ECO_BENCH_PATCHES) $(GRADE_ECO_CHECK_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(GRADE_ECO_SRC) < $$patch || exit 1; \
	done
	python3 flow/eco_design.py $(GRADE_ECO_SRC)/design.json $@

# All bench runs of the patched grade in the simulator
grade-eco-bench: $(GRADE_ECO_DESIGN)
	DESIGN_JSON=$(GRADE_ECO_DESIGN) TB_BUILD=$(GRADE_ECO_BUILD)/tb tb/run.sh

# Sign-off of the patched grade's bench, coverage and mutants
grade-eco-function: $(GRADE_ECO_DESIGN)
	signoff run $(GRADE_ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_1g2_eco_function

# Layout of release 2.1
# The start is release 2.0's routed database, which make rebuilds from the
# grade's scripts and the release sums hold to what was signed off.
GRADE_ECO_FLOW = $(GRADE_ECO_BUILD)/flow
GRADE_ECO_START = $(GRADE_FLOW)/10_final
GRADE_ECO_CHANGES = eco/change_2_1.txt
GRADE_ECO_STAGE = FLOW_BUILD=$(GRADE_ECO_FLOW) FLOW_SDC=constraints/mezz_enc_1g2_flow.sdc \
  GRADE_ECO_START_DB=$(GRADE_ECO_START).odb GRADE_ECO_START_DEF=$(GRADE_ECO_START).def GRADE_ECO_CHANGES=$(GRADE_ECO_CHANGES) FLOW_STAGE=$(1) \
  $(PNR) flow/$(1).tcl > $(GRADE_ECO_FLOW)/$(1).log 2>&1 || (tail -40 $(GRADE_ECO_FLOW)/$(1).log; exit 1)
GRADE_ECO_MAKE = $(GRADE_MAKE) FLOW_BUILD=$(GRADE_ECO_FLOW) DESIGN_JSON=$(GRADE_ECO_SRC)/design.json \
  ROUTED_PICTURE=doc/figures/routed_1g2_eco1.png -o $(GRADE_ECO_FLOW)/9_stack_eco.odb
GRADE_ECO_MAKE_CHECKS = $(GRADE_ECO_MAKE) CHECKS_BUILD=$(GRADE_ECO_FLOW)/checks HANDOFF=$(GRADE_ECO_HANDOFF) \
  ABSTRACT_BUILD=$(GRADE_ECO_FLOW)/abstract MODEL_BUILD=$(GRADE_ECO_FLOW)/models MODEL_CORE_PERIOD=833 \
  MODEL_SIGNOFF_TIMING=$(GRADE_ECO_SIGNOFF)/timing/func RULE_REPORT=$(GRADE_ECO_FLOW)/rule_check.txt
GRADE_ECO_HANDOFF = build/handoff_2_1
GRADE_ECO_SIGNOFF = build/signoff_1g2_eco

.PHONY: grade-eco-synth grade-eco-start grade-eco-netlist grade-eco-route grade-eco-final

# Synthesis of the patched RTL, the netlist that equivalence holds the change to
grade-eco-synth: $(GRADE_ECO_DESIGN)
	$(GRADE_MAKE) synth FLOW_BUILD=$(GRADE_ECO_FLOW) DESIGN_JSON=$(GRADE_ECO_SRC)/design.json

grade-eco-start: grade-final

grade-eco-netlist: grade-eco-start
	$(MAKE) $(GRADE_ECO_FLOW)/grade_eco_1_netlist.odb

$(GRADE_ECO_FLOW)/grade_eco_1_netlist.odb: $(GRADE_ECO_START).odb $(GRADE_ECO_CHANGES) flow/grade_eco_1_netlist.tcl
	mkdir -p $(GRADE_ECO_FLOW)
	$(call GRADE_ECO_STAGE,grade_eco_1_netlist)
	python3 flow/check_log.py $(GRADE_ECO_FLOW)/grade_eco_1_netlist.log

grade-eco-route: grade-eco-netlist
	$(MAKE) $(GRADE_ECO_FLOW)/grade_eco_2_route.odb

$(GRADE_ECO_FLOW)/grade_eco_2_route.odb: $(GRADE_ECO_FLOW)/grade_eco_1_netlist.odb flow/grade_eco_2_route.tcl flow/restore_wiring.py flow/compare_wiring.py flow/clock_layers.tcl flow/test_pin_setup.tcl $(PNR_WIRING_CHECK)
	$(call GRADE_ECO_STAGE,grade_eco_2_route)
	python3 flow/check_log.py $(GRADE_ECO_FLOW)/grade_eco_2_route.log

# Chain view of release 2.1, with the spare flop in its planned place
$(GRADE_ECO_FLOW)/6_scan_chains.json: $(GRADE_FLOW)/6_scan_chains.json $(GRADE_ECO_CHANGES) flow/chain_insert.py
	mkdir -p $(GRADE_ECO_FLOW)
	python3 flow/chain_insert.py $< $(GRADE_ECO_CHANGES) $@

# Final database, timing, GDS and picture
# The grade's final step runs unchanged on the routed database, which it reads
# under the name of the via-stack stage.
grade-eco-final: grade-eco-route grade-eco-synth $(GRADE_ECO_FLOW)/6_scan_chains.json
	$(MAKE) $(GRADE_ECO_FLOW)/10_final.odb
	$(GRADE_ECO_MAKE) final
	$(MAKE) doc/figures/eco_2_1_changes.png

$(GRADE_ECO_FLOW)/10_final.odb: $(GRADE_ECO_FLOW)/grade_eco_2_route.odb flow/10_final.tcl flow/test_pin_setup.tcl flow/clock_layers.tcl
	ln -sfn grade_eco_2_route.odb $(GRADE_ECO_FLOW)/9_stack_eco.odb
	ln -sfn ../../flow_1g2/2_plan.json $(GRADE_ECO_FLOW)/2_plan.json
	FLOW_BUILD=$(GRADE_ECO_FLOW) FLOW_SDC=constraints/mezz_enc_1g2_flow.sdc FLOW_STAGE=10_final $(PNR) flow/10_final.tcl > $(GRADE_ECO_FLOW)/10_final.log 2>&1 || (tail -40 $(GRADE_ECO_FLOW)/10_final.log; exit 1)
	python3 flow/check_log.py $(GRADE_ECO_FLOW)/10_final.log

# Start of the frozen check: release 2.0's routed DEF in a file of its own
GRADE_ECO_START_DEF = $(GRADE_ECO_BUILD)/start.def

$(GRADE_ECO_START_DEF): $(GRADE_ECO_START).def
	cp $< $@

# Timing of release 2.1 against release 2.0
# Every endpoint's slack in both layouts, hold at FF in both modes and setup at
# SS, the hold paths that moved by more than 2 ps traced in both, and the clock
# pin slew on the leaves of the spare flops used.
GRADE_ECO_COMPARE = $(GRADE_ECO_FLOW)/compare
COMPARE_TIMING = TIMING_DB=$(2)/10_final.odb TIMING_SPEF=$(2)/10_final.spef TIMING_SDC=$(3) CORNER_LIBS="$(4) $(MACRO_LIBS)" \
  TIMING_OUT=$(GRADE_ECO_COMPARE)/$(1) TIMING_CHANGES=$(GRADE_ECO_CHANGES) TIMING_TRACE=$(GRADE_ECO_COMPARE)/$(5).trace FLOW_STAGE=compare \
  $(PNR) flow/compare_timing.tcl > $(GRADE_ECO_COMPARE)/$(1).log 2>&1 || (tail $(GRADE_ECO_COMPARE)/$(1).log; exit 1)

.PHONY: grade-eco-timing-compare
grade-eco-timing-compare:
	rm -rf $(GRADE_ECO_COMPARE)
	mkdir -p $(GRADE_ECO_COMPARE)
	for pass in list trace; do \
	  $(call COMPARE_TIMING,before_func_ss,$(GRADE_FLOW),constraints/mezz_enc_1g2_func.sdc,$(SS_LIBS),none) && \
	  $(call COMPARE_TIMING,after_func_ss,$(GRADE_ECO_FLOW),constraints/mezz_enc_1g2_func.sdc,$(SS_LIBS),none) && \
	  $(call COMPARE_TIMING,before_func_ff,$(GRADE_FLOW),constraints/mezz_enc_1g2_func.sdc,$(FF_LIBS),func_ff) && \
	  $(call COMPARE_TIMING,after_func_ff,$(GRADE_ECO_FLOW),constraints/mezz_enc_1g2_func.sdc,$(FF_LIBS),func_ff) && \
	  $(call COMPARE_TIMING,before_shift_ff,$(GRADE_FLOW),$(SHIFT_SDC),$(FF_LIBS),shift_ff) && \
	  $(call COMPARE_TIMING,after_shift_ff,$(GRADE_ECO_FLOW),$(SHIFT_SDC),$(FF_LIBS),shift_ff) || exit 1; \
	  [ $$pass = trace ] && break; \
	  python3 flow/compare_endpoints.py $(GRADE_ECO_COMPARE)/before_func_ss.setup $(GRADE_ECO_COMPARE)/after_func_ss.setup --kind "setup, func, SS" \
	    | tee $(GRADE_ECO_COMPARE)/summary.txt && \
	  python3 flow/compare_endpoints.py $(GRADE_ECO_COMPARE)/before_func_ff.hold $(GRADE_ECO_COMPARE)/after_func_ff.hold --kind "hold, func, FF" \
	    --trace $(GRADE_ECO_COMPARE)/func_ff.trace | tee -a $(GRADE_ECO_COMPARE)/summary.txt && \
	  python3 flow/compare_endpoints.py $(GRADE_ECO_COMPARE)/before_shift_ff.hold $(GRADE_ECO_COMPARE)/after_shift_ff.hold --kind "hold, shift, FF" \
	    --trace $(GRADE_ECO_COMPARE)/shift_ff.trace | tee -a $(GRADE_ECO_COMPARE)/summary.txt || exit 1; \
	done
	@for corner in func_ss func_ff; do \
	  echo "clock pin slew in ps, $$corner, release 2.0 then 2.1:"; \
	  cat $(GRADE_ECO_COMPARE)/before_$$corner.clock_slew $(GRADE_ECO_COMPARE)/after_$$corner.clock_slew; \
	done
	@echo "hold paths that moved by more than 2 ps are traced in $(GRADE_ECO_COMPARE)/*_ff.traced"

# Wiring of release 2.1 against release 2.0
# Only the nets of the change list may differ in the DEF, and only metal and
# via shapes on M1 to M7 in the GDS. Copies with one more net rerouted and
# with one cell moved must fail.
GRADE_ECO_LYP = $(PLATFORM_DIR)/KLayout/asap7.lyp
GRADE_ECO_METAL = M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
GRADE_ECO_GDS_COMPARE = klayout -zz -r flow/compare_gds_layers.py -rd lyp=$(GRADE_ECO_LYP) -rd allowed="$(GRADE_ECO_METAL)"

.PHONY: grade-eco-wiring grade-eco-wiring-bad
grade-eco-wiring:
	python3 flow/compare_wiring.py $(GRADE_ECO_START).def $(GRADE_ECO_FLOW)/10_final.def \
	  --listed $(GRADE_ECO_FLOW)/reports/grade_eco_1_nets.txt --out $(GRADE_ECO_FLOW)/nets_rerouted.txt
	$(GRADE_ECO_GDS_COMPARE) -rd before=$(GRADE_ECO_START).gds -rd after=$(GRADE_ECO_FLOW)/10_final.gds \
	  -rd out=$(GRADE_ECO_FLOW)/gds_layers.txt

grade-eco-wiring-bad:
	mkdir -p $(GRADE_ECO_FLOW)/checks/bad
	python3 flow/bad_wiring.py --def $(GRADE_ECO_FLOW)/10_final.def --gds $(GRADE_ECO_FLOW)/10_final.gds --out $(GRADE_ECO_FLOW)/checks/bad
	python3 flow/expect_failure.py python3 flow/compare_wiring.py $(GRADE_ECO_START).def $(GRADE_ECO_FLOW)/checks/bad/extra_net.def \
	  --listed $(GRADE_ECO_FLOW)/reports/grade_eco_1_nets.txt
	python3 flow/expect_failure.py $(GRADE_ECO_GDS_COMPARE) -rd before=$(GRADE_ECO_START).gds \
	  -rd after=$(GRADE_ECO_FLOW)/checks/bad/moved_cell.gds -rd out=$(GRADE_ECO_FLOW)/checks/bad/gds_layers.txt

# Hand-off views, and an abstract that must equal release 2.0's
.PHONY: handoff-2.1 grade-eco-abstract-compare grade-eco-abstract-compare-bad
handoff-2.1:
	$(GRADE_ECO_MAKE) handoff-views HANDOFF=$(GRADE_ECO_HANDOFF)

grade-eco-abstract-compare:
	@test -s $(GRADE_HANDOFF)/$(DESIGN_TOP).lef || { echo "FAIL cannot read $(GRADE_HANDOFF)/$(DESIGN_TOP).lef: make handoff-1g2 first"; exit 1; }
	python3 flow/compare_abstracts.py $(GRADE_HANDOFF)/$(DESIGN_TOP).lef $(GRADE_ECO_HANDOFF)/$(DESIGN_TOP).lef
	mkdir -p $(GRADE_ECO_FLOW)/checks
	grep -v '^#' $(GRADE_HANDOFF)/$(DESIGN_TOP).lef > $(GRADE_ECO_FLOW)/checks/abstract_2_0.lef
	grep -v '^#' $(GRADE_ECO_HANDOFF)/$(DESIGN_TOP).lef > $(GRADE_ECO_FLOW)/checks/abstract_2_1.lef
	cmp $(GRADE_ECO_FLOW)/checks/abstract_2_0.lef $(GRADE_ECO_FLOW)/checks/abstract_2_1.lef
	@echo "PASS the abstracts are equal line for line but for the comment that names the source database"

grade-eco-abstract-compare-bad:
	mkdir -p $(GRADE_ECO_FLOW)/checks/bad
	python3 flow/move_pin.py $(GRADE_ECO_HANDOFF)/$(DESIGN_TOP).lef "frame_sync" $(GRADE_ECO_FLOW)/checks/bad/pin_moved.lef
	python3 flow/expect_failure.py python3 flow/compare_abstracts.py $(GRADE_HANDOFF)/$(DESIGN_TOP).lef $(GRADE_ECO_FLOW)/checks/bad/pin_moved.lef

# Four-state check: release 2.0's netlist, with its one-cycle frame_sync and
# revision 2, must fail the check of release 2.1
GRADE_ECO_XCHECK_TB = $(GRADE_ECO_SRC)/tests/netlist/xcheck_tb.sv

.PHONY: grade-eco-xcheck-release-bad
grade-eco-xcheck-release-bad: $(GRADE_ECO_DESIGN)
	mkdir -p $(GRADE_ECO_FLOW)/checks/bad
	python3 flow/expect_failure.py env XCHECK_TB=$(GRADE_ECO_XCHECK_TB) $(XCHECK) $(GRADE_NETLIST) $(GRADE_ECO_FLOW)/checks/bad/xcheck_release_2_0
	@grep -m 6 '^problem' $(GRADE_ECO_FLOW)/checks/bad/xcheck_release_2_0/xcheck.log
	@grep -q '^problem.*frame_sync' $(GRADE_ECO_FLOW)/checks/bad/xcheck_release_2_0/xcheck.log || { echo "FAIL no frame_sync problem on release 2.0's netlist"; exit 1; }
	@grep -q '^problem.*ID reads' $(GRADE_ECO_FLOW)/checks/bad/xcheck_release_2_0/xcheck.log || { echo "FAIL no ID problem on release 2.0's netlist"; exit 1; }

# Power by group for the workload and budget_max activities
# The sign-off takes the workload run. A configuration of its own, written
# here, takes budget_max on the same layout.
GRADE_ECO_POWER = build/signoff_1g2_eco_power
.PHONY: grade-eco-power-groups
grade-eco-power-groups:
	mkdir -p $(GRADE_ECO_POWER)
	printf 'include = ["$(GRADE_ECO_CONFIG)"]\n\n[power]\nworkload = "test=budget_max"\n' > $(GRADE_ECO_POWER)/budget_max.toml
	signoff run $(GRADE_ECO_POWER)/budget_max.toml --only power --out $(GRADE_ECO_POWER)/budget_max
	python3 flow/power_groups.py $(GRADE_ECO_SIGNOFF)/report.json $(GRADE_ECO_POWER)/budget_max/report.json | tee $(GRADE_ECO_POWER)/groups.txt
	python3 flow/power_units.py $(GRADE_ECO_SIGNOFF)/power/instances.tsv $(GRADE_ECO_POWER)/budget_max/power/instances.tsv \
	  | tee $(GRADE_ECO_POWER)/register_units.txt

# Whole sign-off of release 2.1, with the project's own checks on its routed database
# Every check runs even when an earlier one fails, and the target fails if any did.
GRADE_ECO_NETLIST = $(GRADE_ECO_FLOW)/10_final.v

.PHONY: grade-eco-signoff
grade-eco-signoff: grade-eco-final $(GRADE_ECO_START_DEF)
	status=0; \
	$(MAKE) grade-eco-scan-sim grade-eco-scan-sim-bad || status=1; \
	$(GRADE_ECO_MAKE_CHECKS) xcheck xcheck-bad NETLIST=$(GRADE_ECO_NETLIST) XCHECK_TB=$(GRADE_ECO_XCHECK_TB) || status=1; \
	$(MAKE) eco-xcheck-count-bad ECO_XCHECK_NETLIST=$(GRADE_ECO_NETLIST) ECO_XCHECK_TB=$(GRADE_ECO_XCHECK_TB) ECO_CHECKS=$(GRADE_ECO_FLOW)/checks || status=1; \
	$(MAKE) grade-eco-xcheck-release-bad || status=1; \
	$(MAKE) grade-eco-equivalence || status=1; \
	$(MAKE) grade-eco-equivalence-direct || status=1; \
	$(GRADE_ECO_MAKE_CHECKS) rule-check ROUTED=1 DEF=$(GRADE_ECO_FLOW)/10_final.def || status=1; \
	$(GRADE_ECO_MAKE_CHECKS) slvt-count NETLIST=$(GRADE_ECO_FLOW)/10_final.def || status=1; \
	SPARE_CHANGES=$(GRADE_ECO_CHANGES) $(GRADE_ECO_MAKE_CHECKS) check-routed || status=1; \
	$(MAKE) grade-eco-check-routed-bad || status=1; \
	$(MAKE) grade-eco-spares grade-eco-spares-bad || status=1; \
	$(MAKE) grade-eco-wiring grade-eco-wiring-bad grade-eco-spare-usage || status=1; \
	$(MAKE) grade-eco-timing-compare || status=1; \
	$(MAKE) handoff-2.1 || status=1; \
	$(GRADE_ECO_MAKE_CHECKS) abstract-trial || status=1; \
	$(MAKE) grade-eco-abstract-compare grade-eco-abstract-compare-bad || status=1; \
	$(GRADE_ECO_MAKE_CHECKS) slvt-count-bad handoff-bad || status=1; \
	signoff run $(GRADE_ECO_CONFIG) --out $(GRADE_ECO_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) gate-figures gate-figures-bad GATE_SIGNOFF=$(GRADE_ECO_SIGNOFF) CHECKS_BUILD=$(GRADE_ECO_FLOW)/checks || status=1; \
	$(MAKE) grade-eco-model-check || status=1; \
	$(MAKE) grade-eco-power-groups || status=1; \
	exit $$status

# Equivalence of release 2.1's final netlist with the patched RTL
# The proof runs in two steps through the synthesized netlist of the patched
# RTL: the RTL against that netlist (guided by its synthesis stages), then that
# netlist against the final one, where the spare flop holds the complement of
# the hold register. A final netlist whose revision gate is an AND in place of
# the NAND has to fail the second step with a difference found.
.PHONY: grade-eco-equivalence grade-eco-equivalence-direct
grade-eco-equivalence:
	$(GRADE_ECO_MAKE_CHECKS) equivalence-synth
	$(GRADE_ECO_MAKE_CHECKS) equivalence-final-synth
	$(GRADE_ECO_MAKE_CHECKS) equivalence-final-synth-bad EQUIV_MUTATION="spare_c9r4_nand2_0 AND2x2_ASAP7_75t_R"

# The same claim in one step, as for the other releases. The checker finds no
# answer on it within its budget (exit 2): that is printed as a listed miss,
# and any other failure, a difference above all, fails the target.
grade-eco-equivalence-direct:
	$(GRADE_ECO_MAKE_CHECKS) equivalence-final || { \
	  code=$$(cat $(GRADE_ECO_FLOW)/equivalence_final/exit_status 2>/dev/null || echo none); \
	  if [ "$$code" = 2 ]; then \
	    echo "MISS equivalence-final of release 2.1: the checker gave no answer in one step (listed miss); grade-eco-equivalence proves the claim in two"; \
	  else \
	    echo "FAIL equivalence-final of release 2.1: checker exit $$code"; exit 1; \
	  fi; }

# Timing models of release 2.1 against its routed block, in a top at 0.833 ns
.PHONY: grade-eco-model-check
grade-eco-model-check:
	$(GRADE_ECO_MAKE_CHECKS) model-check model-check-bad

# Spare cells used and left, and a picture of the change over the block
.PHONY: grade-eco-spare-usage
grade-eco-spare-usage:
	python3 flow/spare_usage.py --spares $(GRADE_SPARE_LIST) --changes $(GRADE_ECO_CHANGES) --def $(GRADE_ECO_FLOW)/10_final.def \
	  | tee $(GRADE_ECO_FLOW)/spare_usage.txt

doc/figures/eco_2_1_changes.png: $(GRADE_ECO_FLOW)/10_final.odb flow/grade_eco_picture.py
	python3 flow/grade_eco_picture.py --def $(GRADE_ECO_FLOW)/10_final.def --changes $(GRADE_ECO_CHANGES) \
	  --nets $(GRADE_ECO_FLOW)/reports/grade_eco_1_nets.txt --lefs $(MACRO_LEFS) --out $(GRADE_ECO_FLOW)/eco_2_1_changes.svg
	convert $(GRADE_ECO_FLOW)/eco_2_1_changes.svg $@

# Spare cells and scan chains of release 2.1, judged against the change list
GRADE_ECO_SPARE_BAD = $(GRADE_ECO_FLOW)/checks/bad/spares
GRADE_ECO_SCAN_BAD = $(GRADE_ECO_FLOW)/checks/bad/scan_spares
GRADE_ECO_SPARE_CHECK = $(GRADE_SPARE_CHECK) --changes $(GRADE_ECO_CHANGES)
GRADE_ECO_BAD_COPIES = unused_flop_stitched.def unlisted_output.def unused_flop_in_chain.json \
  changes_wrong_position.txt changes_unreadable.txt changes_unknown_cell.txt changes_gate_in_chain.txt changes_spare_twice.txt

.PHONY: grade-eco-spares grade-eco-spares-bad grade-eco-scan-sim grade-eco-scan-sim-bad

grade-eco-spares: $(GRADE_ECO_FLOW)/6_scan_chains.json
	$(GRADE_ECO_SPARE_CHECK) --def $(GRADE_ECO_FLOW)/10_final.def --chains $(GRADE_ECO_FLOW)/6_scan_chains.json

# Bad copies must fail: release 2.0's kinds, an unused spare flop stitched in behind the used one,
# a used gate's output off its listed net, a wrong chain place and change lists that cannot be taken.
# The layout without its change list must fail too.
grade-eco-spares-bad: $(GRADE_ECO_FLOW)/6_scan_chains.json
	rm -rf $(GRADE_ECO_SPARE_BAD)
	mkdir -p $(GRADE_ECO_SPARE_BAD)
	python3 flow/bad_spares.py $(GRADE_ECO_FLOW)/10_final.def $(GRADE_ECO_SPARE_BAD) --spares $(GRADE_SPARE_LIST) \
	  --chains $(GRADE_ECO_FLOW)/6_scan_chains.json --changes $(GRADE_ECO_CHANGES)
	for copy in $(GRADE_ECO_BAD_COPIES); do \
	  test -s $(GRADE_ECO_SPARE_BAD)/$$copy || { echo "FAIL no bad copy $$copy in $(GRADE_ECO_SPARE_BAD)"; exit 1; }; \
	done
	for copy in $(GRADE_ECO_SPARE_BAD)/*.def; do \
	  python3 flow/expect_failure.py $(GRADE_ECO_SPARE_CHECK) --def $$copy --chains $(GRADE_ECO_FLOW)/6_scan_chains.json || exit 1; \
	done
	for chains in $(GRADE_ECO_SPARE_BAD)/*.json; do \
	  python3 flow/expect_failure.py $(GRADE_ECO_SPARE_CHECK) --def $(GRADE_ECO_FLOW)/10_final.def --chains $$chains || exit 1; \
	done
	for changes in $(GRADE_ECO_SPARE_BAD)/changes_*.txt; do \
	  python3 flow/expect_failure.py $(GRADE_SPARE_CHECK) --changes $$changes --def $(GRADE_ECO_FLOW)/10_final.def \
	    --chains $(GRADE_ECO_FLOW)/6_scan_chains.json || exit 1; \
	done
	python3 flow/expect_failure.py $(GRADE_SPARE_CHECK) --def $(GRADE_ECO_FLOW)/10_final.def --chains $(GRADE_ECO_FLOW)/6_scan_chains.json

# Scan shift through every chain, with the spare flop at its planned place
grade-eco-scan-sim: $(GRADE_ECO_FLOW)/6_scan_chains.json
	$(GRADE_ECO_MAKE_CHECKS) scan-sim scan-sim-bad NETLIST=$(GRADE_ECO_FLOW)/10_final.v SPARE_CHANGES=$(GRADE_ECO_CHANGES)

# The chain parameters must refuse the bad change lists, an unused spare flop in a chain, and the layout without its list
GRADE_ECO_SCAN_SIM = env SPARE_PATTERN='$(GRADE_SPARE_PATTERN)' $(SCAN_SIM) $(GRADE_ECO_FLOW)/10_final.v

grade-eco-scan-sim-bad: grade-eco-spares-bad
	rm -rf $(GRADE_ECO_SCAN_BAD)
	for changes in $(GRADE_ECO_SPARE_BAD)/changes_*.txt; do \
	  python3 flow/expect_failure.py env SPARE_CHANGES=$$changes $(GRADE_ECO_SCAN_SIM) $(GRADE_ECO_FLOW)/6_scan_chains.json \
	    $(GRADE_ECO_SCAN_BAD)/$$(basename $$changes .txt) || exit 1; \
	done
	python3 flow/expect_failure.py env SPARE_CHANGES=$(GRADE_ECO_CHANGES) $(GRADE_ECO_SCAN_SIM) \
	  $(GRADE_ECO_SPARE_BAD)/unused_flop_in_chain.json $(GRADE_ECO_SCAN_BAD)/unused_flop_in_chain
	python3 flow/expect_failure.py env SPARE_CHANGES= $(GRADE_ECO_SCAN_SIM) $(GRADE_ECO_FLOW)/6_scan_chains.json \
	  $(GRADE_ECO_SCAN_BAD)/no_list

# Bad copies of release 2.1's bench: release 2.0's RTL, a hold of three
# cycles, a hold register without reset, and slice-end reads that start late
.PHONY: grade-eco-bench-bad
grade-eco-bench-bad: $(GRADE_ECO_DESIGN)
	FRAME_SYNC_SRC=$(GRADE_ECO_SRC) FRAME_SYNC_BUILD=$(GRADE_ECO_BUILD)/frame_sync tests/grade/frame_sync/run.sh bad

# The routed checks without the change list must fail on the spare flop in chain 5
.PHONY: grade-eco-check-routed-bad
grade-eco-check-routed-bad:
	python3 flow/expect_failure.py env SPARE_CHANGES= $(GRADE_ECO_MAKE_CHECKS) check-routed
