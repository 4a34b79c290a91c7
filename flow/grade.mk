# Release 2.0: the 1.2 GHz grade mezz_enc_1g2

GRADE_FLOW = build/flow_1g2
GRADE_DESIGN = design_1g2.json
GRADE_CONFIG = signoff/mezz_enc_1g2.toml
GRADE_SIGNOFF = build/signoff_1g2
GRADE_HANDOFF = build/handoff_1g2
GRADE_CHECKS = $(GRADE_FLOW)/checks

# Synthesis maps to LVT alone. It still reads every threshold voltage, because
# the reset and clock gate wrappers instantiate RVT cells, and the later stages
# keep every voltage, so that repair can take SLVT cells where a path needs them.
GRADE_SYNTH_DONT_USE = $(SYNTH_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

# The release's frozen outline holds the grade's cells at a starting utilization of 48%
GRADE_UTILIZATION_PCT = 48

# Spare cells: a grid of clusters (columns and rows) and their instance names
GRADE_SPARE_CLUSTERS = 10 5
GRADE_SPARE_PATTERN = spare_*

# Clock gate of the row transform, whose registers the routed tree reached
# 15 ps before the mean of the others (runs/clock_skew_1g2.rst)
GRADE_LATE_GATES = u_dct_row.u_gate.u_icg:15

# The release's targets, run on the grade's sources, constraints and folder
GRADE_MAKE = $(MAKE) FLOW_BUILD=$(GRADE_FLOW) DESIGN_JSON=$(GRADE_DESIGN) \
  FUNC_SDC=constraints/mezz_enc_1g2_func.sdc FLOW_SDC=constraints/mezz_enc_1g2_flow.sdc \
  SYNTH_MAP_DONT_USE="$(GRADE_SYNTH_DONT_USE)" SCAN_MAX_LENGTH=750 UTILIZATION_PCT=$(GRADE_UTILIZATION_PCT) \
  SPARE_CLUSTERS="$(GRADE_SPARE_CLUSTERS)" SPARE_PATTERN="$(GRADE_SPARE_PATTERN)" \
  PLACED_PICTURE=doc/figures/placed_1g2.png ROUTED_PICTURE=doc/figures/routed_1g2.png \
  STACK_ECO_JUNCTIONS=1 CLOCK_PIN_SEPARATION=0.5 CTS_LATE_GATES="$(GRADE_LATE_GATES)" EARLY_CONFIG=$(GRADE_CONFIG)

GRADE_MAKE_CHECKS = $(GRADE_MAKE) CHECKS_BUILD=$(GRADE_CHECKS) HANDOFF=$(GRADE_HANDOFF) ABSTRACT_BUILD=$(GRADE_FLOW)/abstract \
  MODEL_BUILD=$(GRADE_FLOW)/models MODEL_CORE_PERIOD=833 MODEL_SIGNOFF_TIMING=$(GRADE_SIGNOFF)/timing/func RULE_REPORT=$(GRADE_FLOW)/rule_check.txt

# Spare cells enter the layout at the scan swap
$(GRADE_FLOW)/4_scan_swap.odb: $(wildcard flow/spare_cells.tcl)

.PHONY: grade-synth grade-place grade-route grade-final grade-function grade-ci-flow grade-signoff-layout grade-signoff handoff-1g2 \
  grade-abstract-compare grade-abstract-compare-bad grade-spares grade-spares-bad

# Layout
grade-synth:
	$(GRADE_MAKE) synth

grade-place:
	$(GRADE_MAKE) place check-floorplan

grade-route:
	$(GRADE_MAKE) stack-eco

grade-final: grade-place
	$(GRADE_MAKE) final

# Bench, coverage and mutants of the grade's RTL
grade-function: $(ECO_DESIGN)
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants --out $(GRADE_SIGNOFF)_function

# Flow through placement with its checks, equivalence of the stitched netlist and the early sign-off
grade-ci-flow: $(ECO_DESIGN)
	$(GRADE_MAKE) ci-flow

# Routed slack and electrical limits, between layouts
grade-signoff-layout:
	signoff run $(GRADE_CONFIG) --only slack,electrical --out $(GRADE_SIGNOFF)_slack

# Hand-off views
handoff-1g2:
	$(GRADE_MAKE) handoff-views HANDOFF=$(GRADE_HANDOFF)

# Pins, outline and obstructions of the grade's abstract equal release 1.1's
RELEASE_ABSTRACT = build/handoff/$(DESIGN_TOP).lef

grade-abstract-compare:
	@test -s $(RELEASE_ABSTRACT) || { echo "FAIL cannot read $(RELEASE_ABSTRACT): make handoff first"; exit 1; }
	python3 flow/compare_abstracts.py $(RELEASE_ABSTRACT) $(GRADE_HANDOFF)/$(DESIGN_TOP).lef

# A copy with one pin moved by a track must fail
grade-abstract-compare-bad:
	mkdir -p $(GRADE_CHECKS)/bad
	python3 flow/move_pin.py $(GRADE_HANDOFF)/$(DESIGN_TOP).lef "hrdata[0]" $(GRADE_CHECKS)/bad/pin_moved.lef
	python3 flow/expect_failure.py python3 flow/compare_abstracts.py $(RELEASE_ABSTRACT) $(GRADE_CHECKS)/bad/pin_moved.lef

# Spare cells of the routed layout
GRADE_SPARE_LIST = $(GRADE_FLOW)/reports/spare_cells.txt
GRADE_SPARE_BAD = $(GRADE_CHECKS)/bad/spares
GRADE_SPARE_CHECK = python3 flow/check_spares.py --spares $(GRADE_SPARE_LIST) --pattern '$(GRADE_SPARE_PATTERN)'

grade-spares:
	$(GRADE_SPARE_CHECK) --def $(GRADE_FLOW)/10_final.def --chains $(GRADE_FLOW)/6_scan_chains.json

# Copies with a spare deleted, an input on a logic net, a flop on a gated clock, a loaded output and a flop on a chain must fail
grade-spares-bad:
	rm -rf $(GRADE_SPARE_BAD)
	mkdir -p $(GRADE_SPARE_BAD)
	python3 flow/bad_spares.py $(GRADE_FLOW)/10_final.def $(GRADE_SPARE_BAD) --spares $(GRADE_SPARE_LIST) --chains $(GRADE_FLOW)/6_scan_chains.json
	@test -n "$$(ls $(GRADE_SPARE_BAD)/*.def 2>/dev/null)" || { echo "FAIL no bad copies in $(GRADE_SPARE_BAD)"; exit 1; }
	for copy in $(GRADE_SPARE_BAD)/*.def; do \
	  python3 flow/expect_failure.py $(GRADE_SPARE_CHECK) --def $$copy --chains $(GRADE_FLOW)/6_scan_chains.json || exit 1; \
	done
	python3 flow/expect_failure.py $(GRADE_SPARE_CHECK) --def $(GRADE_FLOW)/10_final.def --chains $(GRADE_SPARE_BAD)/spare_in_chain.json

# Whole sign-off of the grade, with the project's own checks on its routed database
# Every check runs even when an earlier one fails, and the target fails if any did.
GRADE_NETLIST = $(GRADE_FLOW)/10_final.v

grade-signoff: grade-final $(ECO_DESIGN)
	status=0; \
	$(GRADE_MAKE_CHECKS) scan-sim scan-sim-bad NETLIST=$(GRADE_NETLIST) || status=1; \
	$(GRADE_MAKE_CHECKS) xcheck xcheck-bad NETLIST=$(GRADE_NETLIST) XCHECK_TB=$(ECO_XCHECK_TB) || status=1; \
	$(MAKE) eco-xcheck-count-bad ECO_XCHECK_NETLIST=$(GRADE_NETLIST) ECO_CHECKS=$(GRADE_CHECKS) || status=1; \
	$(GRADE_MAKE_CHECKS) equivalence-final || status=1; \
	$(GRADE_MAKE_CHECKS) rule-check ROUTED=1 DEF=$(GRADE_FLOW)/10_final.def || status=1; \
	$(GRADE_MAKE_CHECKS) slvt-count NETLIST=$(GRADE_FLOW)/10_final.def || status=1; \
	$(GRADE_MAKE_CHECKS) check-routed || status=1; \
	$(MAKE) grade-spares grade-spares-bad || status=1; \
	$(MAKE) handoff-1g2 || status=1; \
	$(GRADE_MAKE_CHECKS) abstract-trial || status=1; \
	$(MAKE) grade-abstract-compare grade-abstract-compare-bad || status=1; \
	$(GRADE_MAKE_CHECKS) slvt-count-bad handoff-bad || status=1; \
	$(MAKE) count-sync count-sync-bad COUNT_SYNC_RTL=rtl_1g2 COUNT_SYNC_BUILD=$(GRADE_FLOW)/count_sync || status=1; \
	signoff run $(GRADE_CONFIG) --out $(GRADE_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) gate-figures gate-figures-bad GATE_SIGNOFF=$(GRADE_SIGNOFF) CHECKS_BUILD=$(GRADE_CHECKS) || status=1; \
	$(MAKE) grade-model-check || status=1; \
	exit $$status

# Timing models of the grade against its routed block, in a top at 0.833 ns
.PHONY: grade-model-check
grade-model-check:
	$(GRADE_MAKE_CHECKS) model-check model-check-bad

# Unit tests of the added stages against release 1.1, each with its bad copy
GRADE_UNITS = dct lane pass2 search reset_sync

.PHONY: grade-unit-tests
grade-unit-tests: $(ECO_DESIGN)
	status=0; \
	for unit in $(GRADE_UNITS); do \
	  echo "unit test $$unit"; \
	  tests/grade/$$unit/run.sh || status=1; \
	  tests/grade/$$unit/run.sh bad || status=1; \
	done; \
	exit $$status
