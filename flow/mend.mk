# Releases 1.1.1 and 2.1.1: the sticky clear mend, metal-only changes on releases 1.1 and 2.1

# Both changes run the metal-only stages of release 2.1 on their own change
# list, from the routed database of the release before. The change lists move
# one gate input each, so no cell is added, removed or moved.
MEND_STAGE = FLOW_BUILD=$(2) FLOW_SDC=$(3) GRADE_ECO_START_DB=$(4).odb GRADE_ECO_START_DEF=$(4).def GRADE_ECO_CHANGES=$(5) $(6) \
  FLOW_STAGE=$(1) $(PNR) flow/$(1).tcl > $(2)/$(1).log 2>&1 || (tail -40 $(2)/$(1).log; exit 1)

# Release 1.1.1 sources
MEND_BUILD = build/mend
MEND_SRC = $(MEND_BUILD)/src
MEND_DESIGN = $(MEND_BUILD)/design.json
MEND_CONFIG = signoff/mezz_enc-eco2.toml
MEND_PATCHES = $(ECO_PATCHES) eco/rtl_1_1_1.patch

.PHONY: mend-sources mend-bench mend-function

mend-sources: $(MEND_DESIGN)

# Patch a copy of release 1.0's sources with release 1.1's patches and the mend
$(MEND_DESIGN): design.json $(DESIGN_SOURCES) $(wildcard tb/*.sv tests/netlist/*) $(MEND_PATCHES) flow/eco_design.py
	rm -rf $(MEND_SRC)
	mkdir -p $(MEND_SRC)/tests
	cp -r rtl tb design.json $(MEND_SRC)/
	cp -r tests/netlist $(MEND_SRC)/tests/
	for patch in $(MEND_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(MEND_SRC) < $$patch || exit 1; done
	python3 flow/eco_design.py $(MEND_SRC)/design.json $@

mend-bench: $(MEND_DESIGN)
	DESIGN_JSON=$(MEND_DESIGN) TB_BUILD=$(MEND_BUILD)/tb tb/run.sh

mend-function: $(MEND_DESIGN)
	signoff run $(MEND_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_mend_function

# Release 1.1.1 layout
# The route keeps the wiring of the neighbours that the router moved to clear
# the clock nets routed again, and the wiring check takes them as rerouted.
MEND_FLOW = $(MEND_BUILD)/flow
MEND_START = $(ECO_FLOW)/10_final
MEND_CHANGES = eco/change_1_1_1.txt
MEND_SIGNOFF = build/signoff_mend
MEND_HANDOFF = build/handoff_1_1_1
MEND_MAKE = $(MAKE) FLOW_BUILD=$(MEND_FLOW) DESIGN_JSON=$(MEND_SRC)/design.json ROUTED_PICTURE=$(MEND_FLOW)/routed.png \
  -o $(MEND_FLOW)/9_stack_eco.odb
MEND_MAKE_CHECKS = $(MEND_MAKE) CHECKS_BUILD=$(MEND_FLOW)/checks HANDOFF=$(MEND_HANDOFF) ABSTRACT_BUILD=$(MEND_FLOW)/abstract \
  MODEL_BUILD=$(MEND_FLOW)/models MODEL_SIGNOFF_TIMING=$(MEND_SIGNOFF)/timing/func RULE_REPORT=$(MEND_FLOW)/rule_check.txt

.PHONY: mend-synth mend-final

mend-synth: $(MEND_DESIGN)
	$(MAKE) -f flow/Makefile synth FLOW_BUILD=$(MEND_FLOW) DESIGN_JSON=$(MEND_SRC)/design.json

$(MEND_FLOW)/grade_eco_1_netlist.odb: $(MEND_START).odb $(MEND_CHANGES) flow/grade_eco_1_netlist.tcl
	mkdir -p $(MEND_FLOW)
	$(call MEND_STAGE,grade_eco_1_netlist,$(MEND_FLOW),$(FLOW_SDC),$(MEND_START),$(MEND_CHANGES))
	python3 flow/check_log.py $(MEND_FLOW)/grade_eco_1_netlist.log

$(MEND_FLOW)/grade_eco_2_route.odb: $(MEND_FLOW)/grade_eco_1_netlist.odb flow/grade_eco_2_route.tcl flow/restore_wiring.py flow/compare_wiring.py flow/clock_layers.tcl flow/test_pin_setup.tcl $(PNR_WIRING_CHECK)
	$(call MEND_STAGE,grade_eco_2_route,$(MEND_FLOW),$(FLOW_SDC),$(MEND_START),$(MEND_CHANGES),GRADE_ECO_NEIGHBOURS=keep)
	python3 flow/check_log.py $(MEND_FLOW)/grade_eco_2_route.log

# Final database, timing and GDS, by release 1.0's final step, which reads the routed database under the via-stack stage's name
$(MEND_FLOW)/10_final.odb: $(MEND_FLOW)/grade_eco_2_route.odb flow/10_final.tcl flow/test_pin_setup.tcl flow/clock_layers.tcl
	ln -sfn grade_eco_2_route.odb $(MEND_FLOW)/9_stack_eco.odb
	ln -sfn ../../flow/2_plan.json $(MEND_FLOW)/2_plan.json
	FLOW_BUILD=$(MEND_FLOW) FLOW_STAGE=10_final $(PNR) flow/10_final.tcl > $(MEND_FLOW)/10_final.log 2>&1 || (tail -40 $(MEND_FLOW)/10_final.log; exit 1)
	python3 flow/check_log.py $(MEND_FLOW)/10_final.log

# The chains are release 1.1's
$(MEND_FLOW)/6_scan_chains.json: $(ECO_FLOW)/6_scan_chains.json
	mkdir -p $(MEND_FLOW)
	cp $< $@

mend-final: eco-final mend-synth $(MEND_FLOW)/10_final.odb $(MEND_FLOW)/6_scan_chains.json
	$(MEND_MAKE) final
	$(MAKE) doc/figures/mend_1_1_1.png

doc/figures/mend_1_1_1.png: $(MEND_FLOW)/10_final.odb flow/grade_eco_picture.py
	python3 flow/grade_eco_picture.py --def $(MEND_FLOW)/10_final.def --changes $(MEND_CHANGES) \
	  --nets $(MEND_FLOW)/reports/grade_eco_1_nets.txt --lefs $(MACRO_LEFS) --out $(MEND_FLOW)/mend_changes.svg
	convert $(MEND_FLOW)/mend_changes.svg $@

# Start of the frozen check: release 1.1's routed DEF in a file of its own
MEND_START_DEF = $(MEND_BUILD)/start.def

$(MEND_START_DEF): $(MEND_START).def
	cp $< $@

# Wiring against release 1.1: only the listed nets may differ in the DEF, and only metal and vias in the GDS
.PHONY: mend-wiring
mend-wiring:
	python3 flow/compare_wiring.py $(MEND_START).def $(MEND_FLOW)/10_final.def \
	  --listed $(MEND_FLOW)/reports/grade_eco_2_nets.txt --out $(MEND_FLOW)/nets_rerouted.txt
	$(GRADE_ECO_GDS_COMPARE) -rd before=$(MEND_START).gds -rd after=$(MEND_FLOW)/10_final.gds -rd out=$(MEND_FLOW)/gds_layers.txt

# Hand-off views, and an abstract that must equal release 1.1's
.PHONY: handoff-1.1.1 mend-abstract-compare
handoff-1.1.1:
	$(MEND_MAKE) handoff-views HANDOFF=$(MEND_HANDOFF)

mend-abstract-compare:
	@test -s build/handoff/$(DESIGN_TOP).lef || { echo "FAIL cannot read build/handoff/$(DESIGN_TOP).lef: make handoff first"; exit 1; }
	mkdir -p $(MEND_FLOW)/checks
	grep -v '^#' build/handoff/$(DESIGN_TOP).lef > $(MEND_FLOW)/checks/abstract_1_1.lef
	grep -v '^#' $(MEND_HANDOFF)/$(DESIGN_TOP).lef > $(MEND_FLOW)/checks/abstract_1_1_1.lef
	cmp $(MEND_FLOW)/checks/abstract_1_1.lef $(MEND_FLOW)/checks/abstract_1_1_1.lef
	@echo "PASS the abstracts are equal line for line but for the comment that names the source database"

# Proof of the final netlist against the mended RTL, in two steps through
# the synthesized netlist of the mended RTL as for release 2.1, and in one
# step, where no answer is a listed miss. A copy with a buffer in place of
# hrdata[0]'s inverter must end in a difference found. A copy with one of the
# changed NOR gates turned into an OR ended without an answer (exit 2), since
# that fault shows only after a clear's handshake.
MEND_EQUIV_MUTATION = _47356_ BUFx2_ASAP7_75t_R

.PHONY: mend-equivalence mend-equivalence-direct
mend-equivalence:
	$(MEND_MAKE_CHECKS) equivalence-synth
	$(MEND_MAKE_CHECKS) equivalence-final-synth
	$(MEND_MAKE_CHECKS) equivalence-final-synth-bad EQUIV_MUTATION="$(MEND_EQUIV_MUTATION)"

mend-equivalence-direct:
	$(MEND_MAKE_CHECKS) equivalence-final || { \
	  code=$$(cat $(MEND_FLOW)/equivalence_final/exit_status 2>/dev/null || echo none); \
	  if [ "$$code" = 2 ]; then \
	    echo "MISS equivalence-final of release 1.1.1: the checker gave no answer in one step (listed miss); mend-equivalence proves the claim in two"; \
	  else \
	    echo "FAIL equivalence-final of release 1.1.1: checker exit $$code"; exit 1; \
	  fi; }

# Whole sign-off of release 1.1.1, with the project's own checks on its routed database
# Every check runs even when an earlier one fails, and the target fails if any did.
MEND_XCHECK_TB = $(MEND_SRC)/tests/netlist/xcheck_tb.sv

.PHONY: mend-signoff
mend-signoff: mend-final $(MEND_START_DEF)
	status=0; \
	$(MEND_MAKE_CHECKS) scan-sim scan-sim-bad NETLIST=$(MEND_FLOW)/10_final.v || status=1; \
	$(MEND_MAKE_CHECKS) xcheck xcheck-bad NETLIST=$(MEND_FLOW)/10_final.v XCHECK_TB=$(MEND_XCHECK_TB) || status=1; \
	$(MAKE) eco-xcheck-count-bad ECO_XCHECK_NETLIST=$(MEND_FLOW)/10_final.v ECO_XCHECK_TB=$(MEND_XCHECK_TB) ECO_CHECKS=$(MEND_FLOW)/checks || status=1; \
	$(MAKE) mend-equivalence || status=1; \
	$(MAKE) mend-equivalence-direct || status=1; \
	$(MEND_MAKE_CHECKS) rule-check ROUTED=1 DEF=$(MEND_FLOW)/10_final.def || status=1; \
	$(MEND_MAKE_CHECKS) slvt-count NETLIST=$(MEND_FLOW)/10_final.def || status=1; \
	$(MEND_MAKE_CHECKS) check-routed || status=1; \
	$(MAKE) mend-wiring || status=1; \
	$(MAKE) grade-eco-wiring-bad GRADE_ECO_FLOW=$(MEND_FLOW) GRADE_ECO_START=$(MEND_START) || status=1; \
	$(MAKE) handoff handoff-1.1.1 || status=1; \
	$(MEND_MAKE_CHECKS) abstract-trial || status=1; \
	$(MAKE) mend-abstract-compare || status=1; \
	$(MEND_MAKE_CHECKS) slvt-count-bad handoff-bad || status=1; \
	signoff run $(MEND_CONFIG) --out $(MEND_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) gate-figures gate-figures-bad GATE_SIGNOFF=$(MEND_SIGNOFF) CHECKS_BUILD=$(MEND_FLOW)/checks || status=1; \
	$(MEND_MAKE_CHECKS) model-check model-check-bad || status=1; \
	exit $$status

# Release 2.1.1 sources
GRADE_MEND_BUILD = build/mend_1g2
GRADE_MEND_SRC = $(GRADE_MEND_BUILD)/src
GRADE_MEND_DESIGN = $(GRADE_MEND_BUILD)/design.json
GRADE_MEND_CONFIG = signoff/mezz_enc_1g2-eco2.toml
GRADE_MEND_RTL_PATCHES = $(GRADE_ECO_RTL_PATCHES) eco/rtl_2_1_1.patch

.PHONY: grade-mend-sources grade-mend-bench grade-mend-function

grade-mend-sources: $(GRADE_MEND_DESIGN)

# Patch a copy of the grade's sources with release 2.1's patches and the mend
$(GRADE_MEND_DESIGN): design_1g2.json $(wildcard rtl_1g2/*.sv tb/*.sv tests/netlist/*) $(GRADE_MEND_RTL_PATCHES) $(GRADE_ECO_BENCH_PATCHES) $(GRADE_ECO_CHECK_PATCHES) flow/eco_design.py
	rm -rf $(GRADE_MEND_SRC)
	mkdir -p $(GRADE_MEND_SRC)/tests
	cp -r rtl_1g2 tb $(GRADE_MEND_SRC)/
	cp -r tests/netlist $(GRADE_MEND_SRC)/tests/
	sed 's#build/eco/src/tb/#tb/#' design_1g2.json > $(GRADE_MEND_SRC)/design.json
	for patch in $(GRADE_MEND_RTL_PATCHES) $(GRADE_ECO_BENCH_PATCHES) $(GRADE_ECO_CHECK_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(GRADE_MEND_SRC) < $$patch || exit 1; \
	done
	python3 flow/eco_design.py $(GRADE_MEND_SRC)/design.json $@

grade-mend-bench: $(GRADE_MEND_DESIGN)
	DESIGN_JSON=$(GRADE_MEND_DESIGN) TB_BUILD=$(GRADE_MEND_BUILD)/tb tb/run.sh

grade-mend-function: $(GRADE_MEND_DESIGN)
	signoff run $(GRADE_MEND_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_1g2_mend_function

# Release 2.1.1 layout
GRADE_MEND_FLOW = $(GRADE_MEND_BUILD)/flow
GRADE_MEND_START = $(GRADE_ECO_FLOW)/10_final
GRADE_MEND_CHANGES = eco/change_2_1_1.txt
GRADE_MEND_SIGNOFF = build/signoff_1g2_mend
GRADE_MEND_HANDOFF = build/handoff_2_1_1
GRADE_MEND_MAKE = $(GRADE_MAKE) FLOW_BUILD=$(GRADE_MEND_FLOW) DESIGN_JSON=$(GRADE_MEND_SRC)/design.json \
  ROUTED_PICTURE=$(GRADE_MEND_FLOW)/routed.png -o $(GRADE_MEND_FLOW)/9_stack_eco.odb
GRADE_MEND_MAKE_CHECKS = $(GRADE_MEND_MAKE) CHECKS_BUILD=$(GRADE_MEND_FLOW)/checks HANDOFF=$(GRADE_MEND_HANDOFF) \
  ABSTRACT_BUILD=$(GRADE_MEND_FLOW)/abstract MODEL_BUILD=$(GRADE_MEND_FLOW)/models MODEL_CORE_PERIOD=833 \
  MODEL_SIGNOFF_TIMING=$(GRADE_MEND_SIGNOFF)/timing/func RULE_REPORT=$(GRADE_MEND_FLOW)/rule_check.txt
GRADE_MEND_FLOW_SDC = constraints/mezz_enc_1g2_flow.sdc

.PHONY: grade-mend-synth grade-mend-final

grade-mend-synth: $(GRADE_MEND_DESIGN)
	$(GRADE_MAKE) synth FLOW_BUILD=$(GRADE_MEND_FLOW) DESIGN_JSON=$(GRADE_MEND_SRC)/design.json

$(GRADE_MEND_FLOW)/grade_eco_1_netlist.odb: $(GRADE_MEND_START).odb $(GRADE_MEND_CHANGES) flow/grade_eco_1_netlist.tcl
	mkdir -p $(GRADE_MEND_FLOW)
	$(call MEND_STAGE,grade_eco_1_netlist,$(GRADE_MEND_FLOW),$(GRADE_MEND_FLOW_SDC),$(GRADE_MEND_START),$(GRADE_MEND_CHANGES))
	python3 flow/check_log.py $(GRADE_MEND_FLOW)/grade_eco_1_netlist.log

$(GRADE_MEND_FLOW)/grade_eco_2_route.odb: $(GRADE_MEND_FLOW)/grade_eco_1_netlist.odb flow/grade_eco_2_route.tcl flow/restore_wiring.py flow/compare_wiring.py flow/clock_layers.tcl flow/test_pin_setup.tcl $(PNR_WIRING_CHECK)
	$(call MEND_STAGE,grade_eco_2_route,$(GRADE_MEND_FLOW),$(GRADE_MEND_FLOW_SDC),$(GRADE_MEND_START),$(GRADE_MEND_CHANGES))
	python3 flow/check_log.py $(GRADE_MEND_FLOW)/grade_eco_2_route.log

$(GRADE_MEND_FLOW)/10_final.odb: $(GRADE_MEND_FLOW)/grade_eco_2_route.odb flow/10_final.tcl flow/test_pin_setup.tcl flow/clock_layers.tcl
	ln -sfn grade_eco_2_route.odb $(GRADE_MEND_FLOW)/9_stack_eco.odb
	ln -sfn ../../flow_1g2/2_plan.json $(GRADE_MEND_FLOW)/2_plan.json
	FLOW_BUILD=$(GRADE_MEND_FLOW) FLOW_SDC=$(GRADE_MEND_FLOW_SDC) FLOW_STAGE=10_final $(PNR) flow/10_final.tcl > $(GRADE_MEND_FLOW)/10_final.log 2>&1 || (tail -40 $(GRADE_MEND_FLOW)/10_final.log; exit 1)
	python3 flow/check_log.py $(GRADE_MEND_FLOW)/10_final.log

# The chains are release 2.1's, with its spare flop
$(GRADE_MEND_FLOW)/6_scan_chains.json: $(GRADE_ECO_FLOW)/6_scan_chains.json
	mkdir -p $(GRADE_MEND_FLOW)
	cp $< $@

grade-mend-final: grade-eco-final grade-mend-synth $(GRADE_MEND_FLOW)/10_final.odb $(GRADE_MEND_FLOW)/6_scan_chains.json
	$(GRADE_MEND_MAKE) final
	$(MAKE) doc/figures/mend_2_1_1.png

doc/figures/mend_2_1_1.png: $(GRADE_MEND_FLOW)/10_final.odb flow/grade_eco_picture.py
	python3 flow/grade_eco_picture.py --def $(GRADE_MEND_FLOW)/10_final.def --changes $(GRADE_MEND_CHANGES) \
	  --nets $(GRADE_MEND_FLOW)/reports/grade_eco_1_nets.txt --lefs $(MACRO_LEFS) --out $(GRADE_MEND_FLOW)/mend_changes.svg
	convert $(GRADE_MEND_FLOW)/mend_changes.svg $@

GRADE_MEND_START_DEF = $(GRADE_MEND_BUILD)/start.def

$(GRADE_MEND_START_DEF): $(GRADE_MEND_START).def
	cp $< $@

.PHONY: grade-mend-wiring
grade-mend-wiring:
	python3 flow/compare_wiring.py $(GRADE_MEND_START).def $(GRADE_MEND_FLOW)/10_final.def \
	  --listed $(GRADE_MEND_FLOW)/reports/grade_eco_2_nets.txt --out $(GRADE_MEND_FLOW)/nets_rerouted.txt
	$(GRADE_ECO_GDS_COMPARE) -rd before=$(GRADE_MEND_START).gds -rd after=$(GRADE_MEND_FLOW)/10_final.gds -rd out=$(GRADE_MEND_FLOW)/gds_layers.txt

# Hand-off views, and an abstract that must equal release 2.1's
.PHONY: handoff-2.1.1 grade-mend-abstract-compare
handoff-2.1.1:
	$(GRADE_MEND_MAKE) handoff-views HANDOFF=$(GRADE_MEND_HANDOFF)

grade-mend-abstract-compare:
	@test -s $(GRADE_ECO_HANDOFF)/$(DESIGN_TOP).lef || { echo "FAIL cannot read $(GRADE_ECO_HANDOFF)/$(DESIGN_TOP).lef: make handoff-2.1 first"; exit 1; }
	mkdir -p $(GRADE_MEND_FLOW)/checks
	grep -v '^#' $(GRADE_ECO_HANDOFF)/$(DESIGN_TOP).lef > $(GRADE_MEND_FLOW)/checks/abstract_2_1.lef
	grep -v '^#' $(GRADE_MEND_HANDOFF)/$(DESIGN_TOP).lef > $(GRADE_MEND_FLOW)/checks/abstract_2_1_1.lef
	cmp $(GRADE_MEND_FLOW)/checks/abstract_2_1.lef $(GRADE_MEND_FLOW)/checks/abstract_2_1_1.lef
	@echo "PASS the abstracts are equal line for line but for the comment that names the source database"

# Proof of the final netlist against the mended RTL, in two steps as for
# release 2.1, and in one step, where no answer is a listed miss. Release
# 2.1's bad copy, with an AND in place of the revision NAND, must end in a
# difference found.
GRADE_MEND_EQUIV_MUTATION = spare_c9r4_nand2_0 AND2x2_ASAP7_75t_R

.PHONY: grade-mend-equivalence grade-mend-equivalence-direct
grade-mend-equivalence:
	$(GRADE_MEND_MAKE_CHECKS) equivalence-synth
	$(GRADE_MEND_MAKE_CHECKS) equivalence-final-synth
	$(GRADE_MEND_MAKE_CHECKS) equivalence-final-synth-bad EQUIV_MUTATION="$(GRADE_MEND_EQUIV_MUTATION)"

grade-mend-equivalence-direct:
	$(GRADE_MEND_MAKE_CHECKS) equivalence-final || { \
	  code=$$(cat $(GRADE_MEND_FLOW)/equivalence_final/exit_status 2>/dev/null || echo none); \
	  if [ "$$code" = 2 ]; then \
	    echo "MISS equivalence-final of release 2.1.1: the checker gave no answer in one step (listed miss); grade-mend-equivalence proves the claim in two"; \
	  else \
	    echo "FAIL equivalence-final of release 2.1.1: checker exit $$code"; exit 1; \
	  fi; }

# Whole sign-off of release 2.1.1, with the project's own checks on its routed database
# The spare cells and chains are judged against release 2.1's change list,
# since the mend takes no spare.
GRADE_MEND_XCHECK_TB = $(GRADE_MEND_SRC)/tests/netlist/xcheck_tb.sv

.PHONY: grade-mend-signoff
grade-mend-signoff: grade-mend-final $(GRADE_MEND_START_DEF)
	status=0; \
	$(GRADE_MEND_MAKE_CHECKS) scan-sim scan-sim-bad NETLIST=$(GRADE_MEND_FLOW)/10_final.v SPARE_CHANGES=$(GRADE_ECO_CHANGES) || status=1; \
	$(GRADE_MEND_MAKE_CHECKS) xcheck xcheck-bad NETLIST=$(GRADE_MEND_FLOW)/10_final.v XCHECK_TB=$(GRADE_MEND_XCHECK_TB) || status=1; \
	$(MAKE) eco-xcheck-count-bad ECO_XCHECK_NETLIST=$(GRADE_MEND_FLOW)/10_final.v ECO_XCHECK_TB=$(GRADE_MEND_XCHECK_TB) ECO_CHECKS=$(GRADE_MEND_FLOW)/checks || status=1; \
	$(MAKE) grade-mend-equivalence || status=1; \
	$(MAKE) grade-mend-equivalence-direct || status=1; \
	$(GRADE_MEND_MAKE_CHECKS) rule-check ROUTED=1 DEF=$(GRADE_MEND_FLOW)/10_final.def || status=1; \
	$(GRADE_MEND_MAKE_CHECKS) slvt-count NETLIST=$(GRADE_MEND_FLOW)/10_final.def || status=1; \
	SPARE_CHANGES=$(GRADE_ECO_CHANGES) $(GRADE_MEND_MAKE_CHECKS) check-routed || status=1; \
	$(GRADE_ECO_SPARE_CHECK) --def $(GRADE_MEND_FLOW)/10_final.def --chains $(GRADE_MEND_FLOW)/6_scan_chains.json || status=1; \
	$(MAKE) grade-mend-wiring || status=1; \
	$(MAKE) grade-eco-wiring-bad GRADE_ECO_FLOW=$(GRADE_MEND_FLOW) GRADE_ECO_START=$(GRADE_MEND_START) || status=1; \
	$(MAKE) handoff-2.1 handoff-2.1.1 || status=1; \
	$(GRADE_MEND_MAKE_CHECKS) abstract-trial || status=1; \
	$(MAKE) grade-mend-abstract-compare || status=1; \
	$(GRADE_MEND_MAKE_CHECKS) slvt-count-bad handoff-bad || status=1; \
	signoff run $(GRADE_MEND_CONFIG) --out $(GRADE_MEND_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) gate-figures gate-figures-bad GATE_SIGNOFF=$(GRADE_MEND_SIGNOFF) CHECKS_BUILD=$(GRADE_MEND_FLOW)/checks || status=1; \
	$(GRADE_MEND_MAKE_CHECKS) model-check model-check-bad || status=1; \
	exit $$status

# The run reset_core on releases 1.1 and 2.1, without the mend, must fail on its clears in a core reset
MEND_RUN = +test=reset_core +seed=4 +verilator+rand+reset+2 +verilator+seed+4
MEND_BEFORE = $(MEND_BUILD)/before
MEND_BEFORE_RUN = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["plusargs"] = [sys.argv[3]]; json.dump(d, open(sys.argv[2], "w"), indent=2)' \
  $(1) $(MEND_BEFORE)/$(2).json "$(MEND_RUN)"; \
  DESIGN_JSON=$(MEND_BEFORE)/$(2).json TB_BUILD=$(MEND_BEFORE)/tb_$(2) tb/run.sh > $(MEND_BEFORE)/$(2).log 2>&1; \
  code=$$?; cat $(MEND_BEFORE)/$(2).log; \
  if [ $$code -ne 0 ] && grep -q '^test=reset_core.* FAIL ' $(MEND_BEFORE)/$(2).log && grep -q 'reads 0 again .* with no clear written since the core reset' $(MEND_BEFORE)/tb_$(2)/logs/*.log; then \
    echo "PASS reset_core fails on $(3) without the mend at a clear in a core reset, as it must"; \
  else \
    echo "FAIL reset_core did not fail on $(3) without the mend at a clear in a core reset"; exit 1; \
  fi

.PHONY: mend-run-before
mend-run-before: $(ECO_DESIGN) $(GRADE_ECO_DESIGN)
	rm -rf $(MEND_BEFORE)
	mkdir -p $(MEND_BEFORE)
	@$(call MEND_BEFORE_RUN,$(ECO_DESIGN),release_1_1,release 1.1)
	@$(call MEND_BEFORE_RUN,$(GRADE_ECO_DESIGN),release_2_1,release 2.1)
	@grep -h -m 2 -e '^ERROR' -e '^BENCH FAIL' $(MEND_BEFORE)/tb_release_*/logs/*.log
