# LEF abstract of the routed block and its trial in a test die

ABSTRACT_BUILD ?= build/abstract
ROUTED_ABSTRACT = $(ABSTRACT_BUILD)/$(DESIGN_TOP).lef

# Reserved M6 and M7 tracks from the block's origin, as the integration notes give them
TRIAL_RESERVED_OFFSET = 0.144
TRIAL_RESERVED_PITCH = 0.256
# Nets across the block in each direction, and block pins that get a net from the die's edge
TRIAL_CROSSINGS = 20
TRIAL_BLOCK_PINS = pix_valid pix_data[9] bs_valid bs_data[63] core_clk hrdata[31] scan_in[0] scan_out[17]

.PHONY: abstract abstract-trial

# Write and check the abstract from the routed database that make final left
# The routed database is not a prerequisite, so that these targets never start the flow.
abstract: flow/abstract.tcl flow/check_abstract.py
	@test -f $(FLOW_BUILD)/10_final.odb || (echo "FAIL abstract: no routed database $(FLOW_BUILD)/10_final.odb"; exit 1)
	mkdir -p $(ABSTRACT_BUILD)
	ABSTRACT_SOURCE=$(FLOW_BUILD)/10_final.odb ABSTRACT_LEF=$(ROUTED_ABSTRACT) \
	  FLOW_STAGE=abstract $(PNR) flow/abstract.tcl > $(ABSTRACT_BUILD)/abstract.log 2>&1 || (tail $(ABSTRACT_BUILD)/abstract.log; exit 1)
	@tail -1 $(ABSTRACT_BUILD)/abstract.log
	python3 flow/check_abstract.py --lef $(ROUTED_ABSTRACT) --def $(FLOW_BUILD)/10_final.def --tech-lef $(TECH_LEF) --pin-order $(PIN_ORDER) \
	  > $(ABSTRACT_BUILD)/abstract_check.log 2>&1; status=$$?; cat $(ABSTRACT_BUILD)/abstract_check.log; exit $$status

# Route nets across the abstract in a test die and report their layers and tracks over the block
abstract-trial: abstract flow/trial/trial.tcl
	mkdir -p $(ABSTRACT_BUILD)/trial
	TRIAL_DIR=$(ABSTRACT_BUILD)/trial TRIAL_LEFS="$(TECH_LEF) $(firstword $(CELL_LEFS))" TRIAL_ABSTRACT=$(ROUTED_ABSTRACT) \
	  TRIAL_MACRO=$(DESIGN_TOP) TRIAL_CROSSINGS=$(TRIAL_CROSSINGS) TRIAL_BLOCK_PINS="$(TRIAL_BLOCK_PINS)" \
	  TRIAL_RESERVED_OFFSET=$(TRIAL_RESERVED_OFFSET) TRIAL_RESERVED_PITCH=$(TRIAL_RESERVED_PITCH) \
	  FLOW_STAGE=trial $(PNR) flow/trial/trial.tcl > $(ABSTRACT_BUILD)/trial/trial.log 2>&1 || (tail -30 $(ABSTRACT_BUILD)/trial/trial.log; exit 1)
	@sed -n '/^net  /,$$p' $(ABSTRACT_BUILD)/trial/trial.log
