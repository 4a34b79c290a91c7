# Workload power of a placed, clock-tree or routed stage

STAGE ?= 10_final
POWER_STAGES = 7_detail_place 8_cts 10_final
POWER_DIR = $(FLOW_BUILD)/power_$(STAGE)
POWER_THREADS ?= 4
POWER_MISSING_PCT ?= 1
POWER_LIBS = $(subst _SS_,_TT_,$(SS_LIBS)) $(MACRO_LIBS)
POWER_SDC = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["flow"]["sdc"][0])' $(DESIGN_JSON))
POWER_SCOPE = mezz_enc_tb/dut

# Take the netlist that the stage wrote, or write one from its database
# The stage's DEF, written with its database, stands for it here, so that the
# flow's own rules for the database are never started from this file.
POWER_NETLIST = $(or $(wildcard $(FLOW_BUILD)/$(STAGE).v),$(POWER_DIR)/$(STAGE).v)
POWER_ACTIVITY = $(POWER_DIR)/activity/workload.saif
POWER_RUN = POWER_STAGE=$(STAGE) POWER_LIBS="$(POWER_LIBS)" POWER_SDC=$(POWER_SDC) \
  POWER_SCOPE=$(POWER_SCOPE) POWER_MISSING_PCT=$(POWER_MISSING_PCT) $(PNR) flow/power_estimate.tcl

.PHONY: power-estimate power-estimate-bad power-estimate-bad-netlist power-estimate-bad-activity power-stage-check

# Hold the router and the simulator's build to four threads
power-estimate power-estimate-bad power-estimate-bad-netlist power-estimate-bad-activity: FLOW_THREADS = $(POWER_THREADS)

power-estimate: power-stage-check $(POWER_DIR)/summary.txt
	@cat $(POWER_DIR)/summary.txt

power-stage-check:
	@test -n "$(filter $(STAGE),$(POWER_STAGES))" || { echo "FAIL: STAGE must be one of $(POWER_STAGES)"; exit 1; }
	@test -s $(FLOW_BUILD)/$(STAGE).odb || { echo "FAIL: $(FLOW_BUILD)/$(STAGE).odb not found"; exit 1; }

$(POWER_DIR)/$(STAGE).v: $(FLOW_BUILD)/$(STAGE).def flow/stage_netlist.tcl
	mkdir -p $(POWER_DIR)
	POWER_STAGE=$(STAGE) POWER_NETLIST=$@ $(PNR) flow/stage_netlist.tcl > $(POWER_DIR)/netlist.log 2>&1 || (tail -20 $(POWER_DIR)/netlist.log; exit 1)

# Simulate the workload on the stage netlist
$(POWER_ACTIVITY): $(POWER_NETLIST) $(DESIGN_JSON) flow/power_activity.sh flow/power_trace.sv
	DESIGN_JSON=$(DESIGN_JSON) SIM_JOBS=$(POWER_THREADS) flow/power_activity.sh $(POWER_NETLIST) $(POWER_DIR)/activity

# Estimate power from the stage's parasitics and the activity
$(POWER_DIR)/summary.txt: $(POWER_ACTIVITY) $(POWER_NETLIST) flow/power_estimate.tcl
	rm -f $@
	POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_DIR=$(POWER_DIR) $(POWER_RUN) > $(POWER_DIR)/power.log 2>&1 || (tail -20 $(POWER_DIR)/power.log; exit 1)
	grep -e 'pins have no activity' -e '^instance table' $(POWER_DIR)/power.log

# Bad inputs: a netlist that fails the bench, and an activity file with most cells left out
# The netlist holds bs_data[0] at 0. A changed gate inside the logic can pass
# the workload, as the first XOR2 made an XNOR2 did on release 2.1. The bad
# netlist takes a whole build and workload run, about 45 minutes.
power-estimate-bad: power-estimate-bad-netlist power-estimate-bad-activity

power-estimate-bad-netlist: $(POWER_NETLIST)
	mkdir -p $(POWER_DIR)/bad
	python3 flow/stuck_output.py $(POWER_NETLIST) $(POWER_DIR)/bad/stuck.v "bs_data[0]"
	python3 flow/expect_failure.py env DESIGN_JSON=$(DESIGN_JSON) SIM_JOBS=$(POWER_THREADS) flow/power_activity.sh \
	  $(POWER_DIR)/bad/stuck.v $(POWER_DIR)/bad/activity

power-estimate-bad-activity: $(POWER_ACTIVITY)
	mkdir -p $(POWER_DIR)/bad
	python3 flow/thin_activity.py $(POWER_ACTIVITY) $(POWER_DIR)/bad/thin.saif 10
	python3 flow/expect_failure.py env POWER_ACTIVITY=$(POWER_DIR)/bad/thin.saif POWER_DIR=$(POWER_DIR)/bad $(POWER_RUN)
