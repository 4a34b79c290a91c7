# mezz_enc

.DEFAULT_GOAL := all

include flow/Makefile
include flow/abstract.mk
include flow/checks.mk
include flow/models.mk
include tb/bench.mk

SIGNOFF_CONFIG = signoff/mezz_enc.toml

.PHONY: all ci model-test cases signoff-function signoff

all: flow-all

# Reference model
model-test:
	python3 -m pytest -q tests/test_model.py

cases:
	python3 model/make_cases.py

# Sign-off of the bench, coverage (from RTL freeze on) and mutants
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function

# Continuous integration
ci: model-test signoff-function ci-flow

# Whole sign-off of the routed block, with the project's own checks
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
	$(MAKE) handoff || status=1; \
	$(MAKE) abstract-trial || status=1; \
	$(MAKE) slvt-count-bad handoff-bad || status=1; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff_full $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) gate-figures gate-figures-bad || status=1; \
	$(MAKE) model-check model-check-bad || status=1; \
	exit $$status

# Throughput and latency of the sign-off's gate-level workload runs on the final netlist
GATE_LIMITS = --max-cycles 8192 --max-latency 400

.PHONY: gate-figures gate-figures-bad
gate-figures:
	python3 flow/gate_figures.py build/signoff_full/gatesim --netlist final $(GATE_LIMITS)

# A workload run cut short before its figures
gate-figures-bad:
	rm -rf build/checks/bad/gatesim
	mkdir -p build/checks/bad/gatesim/final
	grep -v '^FIGURE' build/signoff_full/gatesim/final/run.test=workload.seed1.log > build/checks/bad/gatesim/final/run.test=workload.seed1.log
	python3 flow/expect_failure.py python3 flow/gate_figures.py build/checks/bad/gatesim --netlist final $(GATE_LIMITS)
