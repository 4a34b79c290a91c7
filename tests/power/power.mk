# Bank activity probe, included by the top Makefile

POWER_PROBE_BUILD ?= build/power_probe

.PHONY: bank-probe bank-probe-bad

# Bank tables of release 2.1 and release 2.2 in the workload run
bank-probe: grade-eco-sources lp-sources
	tests/power/run.sh $(GRADE_ECO_SRC) $(POWER_PROBE_BUILD)/release_2_1
	tests/power/run.sh $(LP_SRC) $(POWER_PROBE_BUILD)/release_2_2

# A misspelled bank must stop the probe
bank-probe-bad: lp-sources
	mkdir -p $(POWER_PROBE_BUILD)/bad
	sed 's/u_cost_lane\.error_total$$/u_cost_lane.error_totl/' tests/power/banks.txt > $(POWER_PROBE_BUILD)/bad/banks.txt
	PROBE_TABLE=$(POWER_PROBE_BUILD)/bad/banks.txt python3 flow/expect_failure.py tests/power/run.sh $(LP_SRC) $(POWER_PROBE_BUILD)/bad
