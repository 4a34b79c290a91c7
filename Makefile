# mezz_enc

.DEFAULT_GOAL := all

include flow/Makefile
include flow/abstract.mk
include flow/checks.mk
include flow/models.mk
include tb/bench.mk
include flow/eco.mk
include tests/count_sync/count_sync.mk
include flow/grade.mk
include flow/grade_eco.mk
include flow/lp.mk
include tests/power/power.mk
include tests/lockstep/lockstep.mk
include flow/power_estimate.mk

SIGNOFF_CONFIG = signoff/mezz_enc.toml

.PHONY: all ci ci-flows model-test cases signoff-function signoff

all: flow-all

# Reference model
model-test:
	python3 -m pytest -q tests/test_model.py

cases:
	python3 model/make_cases.py

# Sign-off of the benches
# The RTL and benches of release 1.0, the ECO and release 2.1 are frozen or
# patched, so CI runs their benches alone. Release 2.2's RTL gets coverage and
# mutants too, so that the mutant draw reaches its clock gate enables. The four
# run side by side.
signoff-function: $(ECO_DESIGN) $(GRADE_ECO_DESIGN) $(LP_DESIGN)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_function > build/signoff_function.log 2>&1 & release=$$!; \
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff_eco_function > build/signoff_eco_function.log 2>&1 & eco=$$!; \
	signoff run $(GRADE_ECO_CONFIG) --only lock,design,bench --out build/signoff_1g2_eco_bench > build/signoff_1g2_eco_bench.log 2>&1 & grade_eco=$$!; \
	$(MAKE) lp-function || status=1; \
	wait $$release || status=1; \
	wait $$eco || status=1; \
	wait $$grade_eco || status=1; \
	cat build/signoff_function.log build/signoff_eco_function.log build/signoff_1g2_eco_bench.log; \
	exit $$status

# Release 2.2's flow through placement with its checks
# Release 1.0's flow left CI when a run with both took 21.7 minutes against
# the 20-minute aim, and release 2.0's flow left it for release 2.2's. make
# signoff compares their routed DEF and netlists with the recorded sums.
ci-flows:
	$(MAKE) lp-ci-flow

# Continuous integration
# The flows, the bad copies of release 2.1's bench and the lockstep simulation
# of releases 2.1 and 2.2 run beside the bench sign-offs, whose log comes first.
# The patched sources come first, because the jobs that run side by side all read them.
ci: model-test count-sync count-sync-bad grade-unit-tests $(ECO_DESIGN) $(GRADE_ECO_DESIGN) $(LP_DESIGN)
	status=0; \
	mkdir -p build; \
	$(MAKE) ci-flows > build/ci_flows.log 2>&1 & flows=$$!; \
	$(MAKE) grade-eco-bench-bad > build/ci_bench_bad.log 2>&1 & bench_bad=$$!; \
	$(MAKE) lockstep lockstep-bad > build/ci_lockstep.log 2>&1 & lockstep=$$!; \
	$(MAKE) signoff-function || status=1; \
	echo "waiting for the bad copies of release 2.1's bench, log in build/ci_bench_bad.log"; \
	wait $$bench_bad || status=1; \
	cat build/ci_bench_bad.log; \
	echo "waiting for the lockstep simulation of releases 2.1 and 2.2, log in build/ci_lockstep.log"; \
	wait $$lockstep || status=1; \
	cat build/ci_lockstep.log; \
	echo "waiting for the flows through placement, log in build/ci_flows.log"; \
	wait $$flows || status=1; \
	cat build/ci_flows.log; \
	exit $$status

# Whole sign-off of release 1.0's routed block, the release 1.1 ECO, the 1.2 GHz grade, its release 2.1 change and its release 2.2 implementation, with the project's own checks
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
	$(MAKE) grade-signoff || status=1; \
	$(MAKE) grade-eco-signoff || status=1; \
	$(MAKE) release-checksums release-checksums-bad || status=1; \
	$(MAKE) lp-signoff || status=1; \
	exit $$status

# Routed DEF and final netlists of releases 1.0, 1.1, 2.0 and 2.1 against their recorded sums
RELEASE_CHECKSUMS = signoff/release_checksums.sha256

.PHONY: release-checksums release-checksums-bad
release-checksums:
	python3 flow/check_checksums.py $(RELEASE_CHECKSUMS)

# A copy of release 1.0's routed DEF with one trailing space must fail
release-checksums-bad:
	mkdir -p $(CHECKS_BUILD)/bad
	sed '1s/$$/ /' $(RELEASE_FLOW)/10_final.def > $(CHECKS_BUILD)/bad/changed_final.def
	python3 flow/expect_failure.py python3 flow/check_checksums.py $(RELEASE_CHECKSUMS) --use $(RELEASE_FLOW)/10_final.def=$(CHECKS_BUILD)/bad/changed_final.def

# Throughput and latency of the sign-off's gate-level workload runs on the final netlist
GATE_LIMITS = --max-cycles 8192 --max-latency 400

GATE_SIGNOFF ?= build/signoff_full

.PHONY: gate-figures gate-figures-bad
gate-figures:
	python3 flow/gate_figures.py $(GATE_SIGNOFF)/gatesim --netlist final $(GATE_LIMITS)

# A workload run cut short before its figures
gate-figures-bad:
	rm -rf $(CHECKS_BUILD)/bad/gatesim
	mkdir -p $(CHECKS_BUILD)/bad/gatesim/final
	grep -v '^FIGURE' $(GATE_SIGNOFF)/gatesim/final/run.test=workload.seed1.log > $(CHECKS_BUILD)/bad/gatesim/final/run.test=workload.seed1.log
	python3 flow/expect_failure.py python3 flow/gate_figures.py $(CHECKS_BUILD)/bad/gatesim --netlist final $(GATE_LIMITS)
