# Timing models against the routed block

MODEL_BUILD = build/models
MODEL_TOP_DIR = flow/model_top
MODEL_SIGNOFF_TIMING = build/signoff_full/timing/func
MODEL_CHECK_SDC = $(MODEL_BUILD)/func_model.sdc
# Largest optimism allowed in a model arc or in a port's slack from the top, in ps
MODEL_TOLERANCE = 1
MODEL_INPUTS = $(FLOW_BUILD)/10_final.odb $(FLOW_BUILD)/10_final.spef $(FLOW_BUILD)/10_final.v $(HANDOFF)/$(DESIGN_TOP).lef \
  $(HANDOFF)/$(DESIGN_TOP).spef $(HANDOFF)/$(DESIGN_TOP).v $(HANDOFF)/$(DESIGN_TOP)_ss.lib $(HANDOFF)/$(DESIGN_TOP)_ff.lib \
  $(HANDOFF)/work/func_model.sdc

# One session of a corner: folder (named by the corner), libraries, source, constraints, rows, script, model
MODEL_CORE_PERIOD ?= 1000
MODEL_SESSION = MODEL_CORE_PERIOD=$(MODEL_CORE_PERIOD) CORNER_LIBS="$(2) $(MACRO_LIBS)" MODEL_CORNER=$(notdir $(1)) MODEL_SOURCE=$(3) MODEL_SDC=$(4) \
  MODEL_ROWS=$(1)/$(5).tsv MODEL_REFERENCE=$(1)/reference.tcl MODEL_LIB=$(7) MODEL_LEF=$(HANDOFF)/$(DESIGN_TOP).lef \
  MODEL_TOP_DIR=$(MODEL_TOP_DIR) FLOW_STAGE=$(5) $(PNR) flow/$(6).tcl > $(1)/$(5).log 2>&1 || (tail $(1)/$(5).log; exit 1)

# Port slack and arcs of the block and of the model at one corner, a session each
define MODEL_CORNER_CHECK
	mkdir -p $(MODEL_BUILD)/$(1)
	@$(call MODEL_SESSION,$(MODEL_BUILD)/$(1),$(2),block,$(FUNC_SDC),block_slack,model_slack,)
	@$(call MODEL_SESSION,$(MODEL_BUILD)/$(1),$(2),model,,model_slack,model_slack,$(HANDOFF)/$(DESIGN_TOP)_$(1).lib)
	@$(call MODEL_SESSION,$(MODEL_BUILD)/$(1),$(2),block,$(MODEL_CHECK_SDC),block_arcs,model_arcs,)
	@$(call MODEL_SESSION,$(MODEL_BUILD)/$(1),$(2),model,,model_arcs,model_arcs,$(HANDOFF)/$(DESIGN_TOP)_$(1).lib)
	@grep -h -E "^(wrote|core_clk|hclk) " $(MODEL_BUILD)/$(1)/*.log
endef

.PHONY: model-check model-check-bad

# The flow's and hand-off's files are read, never made here, so that no stage is run again.
model-check:
	@for file in $(MODEL_INPUTS); do test -s $$file || { echo "FAIL cannot read $$file"; exit 1; }; done
	@cmp -s $(FLOW_BUILD)/10_final.spef $(HANDOFF)/$(DESIGN_TOP).spef && cmp -s $(FLOW_BUILD)/10_final.v $(HANDOFF)/$(DESIGN_TOP).v \
	  || { echo "FAIL the hand-off views come from another routed database than $(FLOW_BUILD)/10_final"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	sed '/set_driving_cell/d' $(FUNC_SDC) > $(MODEL_CHECK_SDC)
	@cmp -s $(MODEL_CHECK_SDC) $(HANDOFF)/work/func_model.sdc || { echo "FAIL the models were written from other constraints than $(FUNC_SDC)"; exit 1; }
	$(call MODEL_CORNER_CHECK,ss,$(SS_LIBS))
	$(call MODEL_CORNER_CHECK,ff,$(FF_LIBS))
	@python3 flow/compare_models.py --folder $(MODEL_BUILD) --corners ss ff --signoff $(MODEL_SIGNOFF_TIMING) \
	  --tolerance $(MODEL_TOLERANCE) > $(MODEL_BUILD)/compare.txt; status=$$?; cat $(MODEL_BUILD)/compare.txt; exit $$status

# A model with one pin's late clock-to-output arcs scaled down, and one with a pin's arcs dropped
MODEL_BAD = $(MODEL_BUILD)/bad

model-check-bad:
	@for file in $(MODEL_INPUTS) $(MODEL_BUILD)/ss/block_arcs.tsv $(MODEL_BUILD)/ff/block_arcs.tsv; do \
	  test -s $$file || { echo "FAIL cannot read $$file (make model-check first)"; exit 1; }; done
	rm -rf $(MODEL_BAD)
	mkdir -p $(MODEL_BAD)/ss $(MODEL_BAD)/ff
	python3 flow/bad_model.py $(HANDOFF)/$(DESIGN_TOP)_ss.lib $(MODEL_BAD)/$(DESIGN_TOP)_ss_scaled.lib --pin bs_valid --scale 0.9
	python3 flow/bad_model.py $(HANDOFF)/$(DESIGN_TOP)_ff.lib $(MODEL_BAD)/$(DESIGN_TOP)_ff_dropped.lib --pin hresp --drop
	@$(call MODEL_SESSION,$(MODEL_BAD)/ss,$(SS_LIBS),model,,model_arcs,model_arcs,$(MODEL_BAD)/$(DESIGN_TOP)_ss_scaled.lib)
	@$(call MODEL_SESSION,$(MODEL_BAD)/ff,$(FF_LIBS),model,,model_arcs,model_arcs,$(MODEL_BAD)/$(DESIGN_TOP)_ff_dropped.lib)
	python3 flow/expect_failure.py python3 flow/compare_models.py --folder $(MODEL_BUILD) --corners ss --arcs-only \
	  --model-arcs $(MODEL_BAD)/ss/model_arcs.tsv --tolerance $(MODEL_TOLERANCE)
	python3 flow/expect_failure.py python3 flow/compare_models.py --folder $(MODEL_BUILD) --corners ff --arcs-only \
	  --model-arcs $(MODEL_BAD)/ff/model_arcs.tsv --tolerance $(MODEL_TOLERANCE)

# Two threads a session, one session at a time
model-check model-check-bad: FLOW_THREADS = 2
