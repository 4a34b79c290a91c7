# mezz_enc

.DEFAULT_GOAL := all

include flow/Makefile
include flow/abstract.mk
include flow/checks.mk
include flow/models.mk
include tb/bench.mk
include flow/eco.mk
include tests/count_sync/count_sync.mk

SIGNOFF_CONFIG = signoff/mezz_enc.toml

.PHONY: all ci model-test cases signoff-function signoff

all: flow-all

# Reference model
model-test:
	python3 -m pytest -q tests/test_model.py

cases:
	python3 model/make_cases.py

# Sign-off of the benches
# Release 1.0's RTL and bench are frozen, so CI runs its bench alone; the ECO's
# patched RTL gets coverage and mutants too. The two run side by side.
signoff-function: $(ECO_DESIGN)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_function > build/signoff_function.log 2>&1 & release=$$!; \
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_eco_function || status=1; \
	wait $$release || status=1; \
	cat build/signoff_function.log; \
	exit $$status

# Continuous integration
ci: model-test signoff-function count-sync count-sync-bad ci-flow

# Whole sign-off of release 1.0's routed block and of the release 1.1 ECO, with the project's own checks
# Every check runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
signoff: final
	status=0; \
	$(MAKE) scan-sim scan-sim-bad NETLIST=$(FLOW_BUILD)/10_final.v || status=1; \
	$(MAKE) xcheck xcheck-bad NETLIST=$(FLOW_BUILD)/10_final.v || status=1; \
	$(MAKE) equivalence-final || status=1; \
	$(MAKE) rule-check ROUTED=1 DEF=$(FLOW_BUILD)/10_final.def || status=1; \
	$(MAKE) slvt-count NETLIST=$(FLOW_BUILD)/10_final.def || status=1; \
	$(MAKE) check-routed || status=1; \
	$(MAKE) handoff-1.0 || status=1; \
	$(MAKE) abstract-trial || status=1; \
	$(MAKE) slvt-count-bad handoff-bad HANDOFF=$(RELEASE_HANDOFF) || status=1; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff_full $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) gate-figures gate-figures-bad || status=1; \
	$(MAKE) model-check model-check-bad HANDOFF=$(RELEASE_HANDOFF) || status=1; \
	$(MAKE) eco-signoff || status=1; \
	exit $$status

# Throughput and latency of the sign-off's gate-level workload runs on the final netlist
GATE_LIMITS = --max-cycles 8192 --max-latency 400

GATE_SIGNOFF ?= build/signoff_full

.PHONY: gate-figures gate-figures-bad
gate-figures:
	python3 flow/gate_figures.py $(GATE_SIGNOFF)/gatesim --netlist final $(GATE_LIMITS)

# A workload run cut short before its figures
gate-figures-bad:
	rm -rf build/checks/bad/gatesim
	mkdir -p build/checks/bad/gatesim/final
	grep -v '^FIGURE' $(GATE_SIGNOFF)/gatesim/final/run.test=workload.seed1.log > build/checks/bad/gatesim/final/run.test=workload.seed1.log
	python3 flow/expect_failure.py python3 flow/gate_figures.py build/checks/bad/gatesim --netlist final $(GATE_LIMITS)
