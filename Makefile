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
include flow/mend.mk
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
# The RTL and benches of releases 1.1.1 and 2.1.1 are patched copies, so CI
# runs their benches alone. Release 2.2's RTL gets coverage and mutants too,
# so that the mutant draw reaches its clock gate enables. The three run side by side.
signoff-function: $(MEND_DESIGN) $(GRADE_MEND_DESIGN) $(LP_DESIGN)
	status=0; \
	signoff run $(MEND_CONFIG) --only lock,design,bench --out build/signoff_mend_bench > build/signoff_mend_bench.log 2>&1 & mend=$$!; \
	signoff run $(GRADE_MEND_CONFIG) --only lock,design,bench --out build/signoff_1g2_mend_bench > build/signoff_1g2_mend_bench.log 2>&1 & grade_mend=$$!; \
	$(MAKE) lp-function || status=1; \
	wait $$mend || status=1; \
	wait $$grade_mend || status=1; \
	cat build/signoff_mend_bench.log build/signoff_1g2_mend_bench.log; \
	exit $$status

# Release 2.2's flow through placement with its checks, and the rule check's bad inputs on its placed DEF
# Release 1.0's flow left CI when a run with both took 21.7 minutes against
# the 20-minute aim, and release 2.0's flow left it for release 2.2's. make
# signoff compares their routed DEF and netlists with the recorded sums.
ci-flows:
	$(MAKE) lp-ci-flow
	$(MAKE) rule-check-bad FLOW_BUILD=$(LP_FLOW) CHECKS_BUILD=$(LP_FLOW)/checks

# Continuous integration
# The flows, the bad copies of release 2.1's bench, the clear run on the
# releases before the mend and the lockstep simulation of releases 2.1.1 and
# 2.2 run beside the bench sign-offs, whose log comes first. The patched
# sources come first, because the jobs that run side by side all read them.
ci: model-test count-sync count-sync-bad grade-unit-tests $(ECO_DESIGN) $(GRADE_ECO_DESIGN) $(MEND_DESIGN) $(GRADE_MEND_DESIGN) $(LP_DESIGN)
	status=0; \
	mkdir -p build; \
	$(MAKE) ci-flows > build/ci_flows.log 2>&1 & flows=$$!; \
	{ $(MAKE) grade-eco-bench-bad && $(MAKE) mend-run-before; } > build/ci_bench_bad.log 2>&1 & bench_bad=$$!; \
	$(MAKE) lockstep lockstep-bad > build/ci_lockstep.log 2>&1 & lockstep=$$!; \
	$(MAKE) signoff-function || status=1; \
	echo "waiting for the bad copies of release 2.1's bench and the clear run before the mend, log in build/ci_bench_bad.log"; \
	wait $$bench_bad || status=1; \
	cat build/ci_bench_bad.log; \
	echo "waiting for the lockstep simulation of releases 2.1.1 and 2.2, log in build/ci_lockstep.log"; \
	wait $$lockstep || status=1; \
	cat build/ci_lockstep.log; \
	echo "waiting for the flows through placement, log in build/ci_flows.log"; \
	wait $$flows || status=1; \
	cat build/ci_flows.log; \
	exit $$status

# Whole sign-off of releases 1.1.1 and 2.1.1, with the project's own checks
# Releases 1.0, 1.1, 2.0 and 2.1 are rebuilt as the starts of the changes and
# held to their recorded sums. Their own whole sign-offs are eco-signoff,
# grade-signoff and grade-eco-signoff and the first steps of this target at
# commit 7f9305f, which releases 1.1.1 and 2.1.1 replace. Release 2.2, in
# work, is signed off by make lp-signoff.
# Every check runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
signoff: final
	status=0; \
	$(MAKE) eco-final grade-eco-final || status=1; \
	$(MAKE) release-checksums release-checksums-bad || status=1; \
	$(MAKE) rule-check-bad || status=1; \
	$(MAKE) mend-signoff || status=1; \
	$(MAKE) grade-mend-signoff || status=1; \
	exit $$status

# Rule check of the routed blocks of releases 1.0, 1.1, 2.0 and 2.1
# Releases 1.0 and 1.1 fail rule 5(a) on two clock nets into gates, which
# release 1.1.1 routes again (runs/rule_5a_gates.rst).
RELEASED_DEFS = $(RELEASE_FLOW)/10_final.def $(ECO_FLOW)/10_final.def $(GRADE_FLOW)/10_final.def $(GRADE_ECO_FLOW)/10_final.def

.PHONY: rule-check-releases
rule-check-releases:
	status=0; \
	for def in $(RELEASED_DEFS); do \
	  python3 flow/check_rules.py --routed --def $$def --lef $(FLOW_LEFS) --out $$(dirname $$def)/rule_check_gates.txt || status=1; \
	done; \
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
