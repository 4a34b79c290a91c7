# mezz_enc implementation flow

include tools/tools.mk

# Design
DESIGN_JSON ?= design.json
DESIGN_TOP := $(shell python3 flow/design_files.py $(DESIGN_JSON) top)
DESIGN_SOURCES = $(shell python3 flow/design_files.py $(DESIGN_JSON) files)
NUM_CAND ?= 3
FLOW_THREADS ?= 8

# Folders
FLOW_BUILD ?= build/flow
SYNTH_DIR = $(FLOW_BUILD)/synth
export FLOW_BUILD FLOW_THREADS DESIGN_TOP NUM_CAND SYNTH_DIR

# Kit
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LIB = $(PLATFORM_DIR)/lib/NLDM
KIT_LEF = $(PLATFORM_DIR)/lef
VT_TAGS = L R SL
SS_LIBS = $(foreach vt,$(VT_TAGS),\
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
FF_LIBS = $(foreach vt,$(VT_TAGS),\
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)VT_FF_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_FF_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)VT_FF_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_FF_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)VT_FF_nldm_220123.lib)
MACRO_NAMES = fakeram7_256x256 fakeram7_64x256
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(KIT_LIB)/$(macro).lib)
TECH_LEF = $(KIT_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VT_TAGS),$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(foreach macro,$(MACRO_NAMES),$(KIT_LEF)/$(macro).lef)
FLOW_LIBS = $(SS_LIBS) $(MACRO_LIBS)
FLOW_FF_LIBS = $(FF_LIBS) $(MACRO_LIBS)
FLOW_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
export PLATFORM_DIR FLOW_LIBS FLOW_FF_LIBS FLOW_LEFS

# Constraints
FUNC_SDC = constraints/mezz_enc_func.sdc
SHIFT_SDC = constraints/mezz_enc_shift.sdc
FLOW_SDC = constraints/mezz_enc_flow.sdc
export FLOW_SDC

# Synthesis settings
# Bar DFFHQx4 and DFFLQx4, whose Q output has no scan twin, and the scan flops, which the scan swap puts in.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*
SLVT_LIMIT_PCT = 28
SYNTH_MAP_DONT_USE ?= $(SYNTH_DONT_USE)
export SYNTH_DONT_USE

# Floorplan settings
UTILIZATION_PCT = 46
ASPECT = 2.0
PIN_ORDER = flow/pin_order.cfg
# Core frozen at RTL freeze, as 46% utilization at 2:1 gave it (die 306.72 x 155.52 um with the 2.16 um margin)
FROZEN_CORE = 302.4 151.2
export UTILIZATION_PCT ASPECT PIN_ORDER FROZEN_CORE

# Grid settings
RESERVE_PHASE = 2
export RESERVE_PHASE

# Scan settings
SCAN_MAX_LENGTH = 650
SCAN_FABRIC_COUNT = 2
# Asynchronous inputs that enter a synchronizer as data: no chain ends on the flop that takes one
SCAN_ASYNC_PORTS = core_rst_n
export SCAN_MAX_LENGTH SCAN_FABRIC_COUNT SCAN_ASYNC_PORTS

# Placement settings
# Repair may add SLVT cells up to a point under the limit, leaving room for the clock tree and hold buffers.
PLACE_DENSITY = 0.62
SLVT_FLOW_PCT = 27
export PLACE_DENSITY SLVT_FLOW_PCT

# Clock tree settings
# Times are in ps, as in the constraints.
CTS_MAX_SKEW = 30
CTS_SINK_SLEW = 80
SRAM_CLOCK_LEAD = 60
HOLD_MARGIN = 10
SRAM_TAP_REACH = 100
# Pins of upper clock nets stay this far (um) from an M5 strap's centre, so that their via stacks find a free M5 track
CLOCK_PIN_CLEARANCE = 0.2
# Let the via stack ECO also move a riser where two M6 wires of its net meet
STACK_ECO_JUNCTIONS = 0
export STACK_ECO_JUNCTIONS
# Clock gates keep this far (um) from the other pins of a clock net that also feeds buffers; 0 leaves them in place
CLOCK_PIN_SEPARATION = 0
export CLOCK_PIN_SEPARATION
# Clock gates whose registers the tree clocks early, each given a buffer ahead of its clock pin
CTS_LATE_GATES =
export CTS_LATE_GATES
# BUFx4 leaf buffers with at least this many registers become BUFx8; 0 leaves the tree as built
CTS_LEAF_UPSIZE_SINKS = 0
export CTS_LEAF_UPSIZE_SINKS
# Leaf clusters of the tree: sinks, span (um) and driving cells; empty leaves the tree builder's choice
CTS_SINK_CLUSTER_SIZE ?=
CTS_SINK_CLUSTER_DIAMETER ?=
CTS_SINK_BUFFERS ?=
export CTS_SINK_CLUSTER_SIZE CTS_SINK_CLUSTER_DIAMETER CTS_SINK_BUFFERS
export CTS_MAX_SKEW CTS_SINK_SLEW SRAM_CLOCK_LEAD SRAM_TAP_REACH HOLD_MARGIN CLOCK_PIN_CLEARANCE

STAGE_DB = $(FLOW_BUILD)/$(1).odb
PNR_STAGE = FLOW_STAGE=$(1) $(PNR) flow/$(1).tcl > $(FLOW_BUILD)/$(1).log 2>&1 || (tail -40 $(FLOW_BUILD)/$(1).log; exit 1)
CHECK_LOG = python3 flow/check_log.py $(FLOW_BUILD)/$(1).log

.PHONY: register-arrivals flow-all synth floorplan pdn scan-swap global-place scan-stitch place cts route stack-eco final final-timing check-routed signoff-layout ci-flow equivalence equivalence-bad equivalence-final equivalence-final-bad equivalence-synth equivalence-final-synth equivalence-final-synth-bad equivalence-final-found-bad equivalence-netlist early \
  check-floorplan check-floorplan-bad check-constraints-bad check-abstract check-abstract-bad slvt-count clean pnr-script

flow-all: place check-floorplan

synth: $(SYNTH_DIR)/synth.v

$(SYNTH_DIR)/synth.v: $(DESIGN_SOURCES) $(FLOW_SDC) $(FUNC_SDC) tools/synth.tcl $(DESIGN_JSON)
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_SOURCES="$(DESIGN_SOURCES)" SYNTH_LIBS="$(FLOW_LIBS)" SYNTH_LEFS="$(FLOW_LEFS)" SYNTH_SDC=$(FLOW_SDC) \
	  SYNTH_DONT_USE="$(SYNTH_MAP_DONT_USE)" \
	  $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	python3 flow/count_vt.py --limit $(SLVT_LIMIT_PCT) $@ | tee $(SYNTH_DIR)/vt_count.txt

slvt-count:
	python3 flow/count_vt.py --limit $(SLVT_LIMIT_PCT) $(or $(NETLIST),$(FLOW_BUILD)/6_scan_stitch.v)

floorplan: $(call STAGE_DB,2_floorplan)

$(FLOW_BUILD)/2_measure.json: $(SYNTH_DIR)/synth.v flow/measure.tcl flow/load.tcl
	$(call PNR_STAGE,measure)

$(FLOW_BUILD)/2_plan.tcl: $(FLOW_BUILD)/2_measure.json flow/floorplan.py $(PIN_ORDER)
	python3 flow/floorplan.py $< $(PIN_ORDER) $@

$(call STAGE_DB,2_floorplan): $(FLOW_BUILD)/2_plan.tcl flow/2_floorplan.tcl flow/reserve_tracks.tcl flow/check_stage.tcl $(FLOW_SDC)
	$(call PNR_STAGE,2_floorplan)
	$(call CHECK_LOG,2_floorplan)

pdn: $(call STAGE_DB,3_pdn)

$(call STAGE_DB,3_pdn): $(call STAGE_DB,2_floorplan) flow/3_pdn.tcl flow/check_stage.tcl
	$(call PNR_STAGE,3_pdn)
	$(call CHECK_LOG,3_pdn)

scan-swap: $(call STAGE_DB,4_scan_swap)

$(call STAGE_DB,4_scan_swap): $(call STAGE_DB,3_pdn) flow/4_scan_swap.tcl flow/check_stage.tcl
	$(call PNR_STAGE,4_scan_swap)
	$(call CHECK_LOG,4_scan_swap)

global-place: $(call STAGE_DB,5_global_place)

$(call STAGE_DB,5_global_place): $(call STAGE_DB,4_scan_swap) flow/5_global_place.tcl flow/padding.tcl
	$(call PNR_STAGE,5_global_place)
	$(call CHECK_LOG,5_global_place)

scan-stitch: $(call STAGE_DB,6_scan_stitch)

$(call STAGE_DB,6_scan_stitch): $(call STAGE_DB,5_global_place) flow/6_scan_stitch.tcl flow/padding.tcl flow/check_stage.tcl
	$(call PNR_STAGE,6_scan_stitch)
	$(call CHECK_LOG,6_scan_stitch)

PLACED_PICTURE ?= doc/figures/placed.png

place: $(call STAGE_DB,7_detail_place) $(PLACED_PICTURE)

$(call STAGE_DB,7_detail_place): $(call STAGE_DB,6_scan_stitch) flow/7_detail_place.tcl flow/padding.tcl flow/vt_cap.tcl flow/path_groups.tcl
	$(call PNR_STAGE,7_detail_place)
	$(call CHECK_LOG,7_detail_place)
	python3 flow/count_vt.py --limit $(SLVT_LIMIT_PCT) $(FLOW_BUILD)/7_detail_place.def | tee $(FLOW_BUILD)/reports/7_vt_count.txt

$(PLACED_PICTURE): $(call STAGE_DB,7_detail_place) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE=$(FLOW_BUILD)/placed_full.png openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 || (tail $(FLOW_BUILD)/picture.log; exit 1)
	convert $(FLOW_BUILD)/placed_full.png -colors 8 $@
	@echo "wrote $@ from $(FLOW_BUILD)/7_detail_place.def"

cts: $(call STAGE_DB,8_cts)

$(call STAGE_DB,8_cts): $(call STAGE_DB,7_detail_place) flow/8_cts.tcl flow/load.tcl $(PNR_REPAIR_SETTINGS) $(PNR_NET_LAYERS) flow/test_pin_setup.tcl flow/clock_layers.tcl flow/clock_pin_clearance.tcl flow/padding.tcl flow/vt_cap.tcl flow/path_groups.tcl $(FLOW_SDC)
	$(call PNR_STAGE,8_cts)
	$(call CHECK_LOG,8_cts)
	python3 flow/count_vt.py --limit $(SLVT_LIMIT_PCT) $(FLOW_BUILD)/8_cts.def | tee $(FLOW_BUILD)/reports/8_vt_count.txt

route: $(call STAGE_DB,9_route)

$(call STAGE_DB,9_route): $(call STAGE_DB,8_cts) flow/9_route.tcl flow/load.tcl $(PNR_WIRING_CHECK) $(PNR_NET_LAYERS) flow/stack_pads.tcl flow/test_pin_setup.tcl flow/clock_layers.tcl flow/padding.tcl flow/vt_cap.tcl
	$(call PNR_STAGE,9_route)
	$(call CHECK_LOG,9_route)

# Via stacks of the upper clock nets, straightened by an ECO on the routed database
stack-eco: $(call STAGE_DB,9_stack_eco)

$(call STAGE_DB,9_stack_eco): $(call STAGE_DB,9_route) flow/9_stack_eco.tcl flow/stack_eco.py $(PNR_WIRING_CHECK)
	$(call PNR_STAGE,9_stack_eco)
	$(call CHECK_LOG,9_stack_eco)

ROUTED_PICTURE ?= doc/figures/routed.png

final: $(call STAGE_DB,10_final) final-timing $(FLOW_BUILD)/10_final.gds $(ROUTED_PICTURE)

$(call STAGE_DB,10_final): $(call STAGE_DB,9_stack_eco) flow/10_final.tcl flow/test_pin_setup.tcl flow/clock_layers.tcl
	$(call PNR_STAGE,10_final)
	$(call CHECK_LOG,10_final)

# GDS
# The SRAM macros have only LEF views in the kit, so they stay empty black boxes of their outline, as in the stock flow.
GDS_CELLS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_ABSTRACT = fakeram7_.*

$(FLOW_BUILD)/10_final.gds: $(call STAGE_DB,10_final) flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd def=$(FLOW_BUILD)/10_final.def -rd gds=$@ -rd lefs="$(FLOW_LEFS)" \
	  -rd cells="$(GDS_CELLS)" -rd tech=$(KLAYOUT_TECH) -rd abstract='$(GDS_ABSTRACT)' > $(FLOW_BUILD)/10_gds.log 2>&1 \
	  || (tail $(FLOW_BUILD)/10_gds.log; rm -f $@; exit 1)
	@grep -E "FAIL|black boxes|wrote" $(FLOW_BUILD)/10_gds.log

$(ROUTED_PICTURE): $(call STAGE_DB,10_final) flow/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE=$(FLOW_BUILD)/routed_full.png openroad -no_init -no_splash -exit flow/routed_picture.tcl > $(FLOW_BUILD)/routed_picture.log 2>&1 || (tail $(FLOW_BUILD)/routed_picture.log; exit 1)
	convert $(FLOW_BUILD)/routed_full.png -colors 8 $@
	@echo "wrote $@ from $(FLOW_BUILD)/10_final.def"

# Register clock arrivals at SS on the routed layout, one line a register
register-arrivals: $(call STAGE_DB,10_final) flow/register_arrivals.tcl
	ARRIVAL_REPORT=$(FLOW_BUILD)/reports/10_register_arrivals.tsv CORNER_SDC=$(FUNC_SDC) CORNER_LIBS="$(SS_LIBS) $(MACRO_LIBS)" FLOW_STAGE=timing \
	  $(PNR) flow/register_arrivals.tcl > $(FLOW_BUILD)/10_register_arrivals.log 2>&1 || (tail $(FLOW_BUILD)/10_register_arrivals.log; exit 1)
	python3 flow/arrival_summary.py $(FLOW_BUILD)/reports/10_register_arrivals.tsv

# Padding, reserved tracks, pins and chains on the routed layout
check-routed: $(call STAGE_DB,10_final)
	python3 flow/check_floorplan.py --pin-order $(PIN_ORDER) --def $(FLOW_BUILD)/10_final.def --plan $(FLOW_BUILD)/2_plan.json --chains $(FLOW_BUILD)/6_scan_chains.json --sdc $(FUNC_SDC)
	@cat $(FLOW_BUILD)/reports/10_clock_layers.rpt | head -1

# Routed sign-off of slack and electrical limits
LAYOUT_SIGNOFF_CONFIG ?= signoff/mezz_enc.toml

signoff-layout: $(FLOW_BUILD)/10_final.gds
	signoff run $(LAYOUT_SIGNOFF_CONFIG) --only slack,electrical --out build/signoff_slack

# Routed timing, each mode and corner in a session of its own
CORNER_TIMING = CORNER_NAME=$(1)_$(2) CORNER_SDC=$(3) CORNER_LIBS="$(4) $(MACRO_LIBS)" FLOW_STAGE=timing \
  $(PNR) flow/corner_timing.tcl > $(FLOW_BUILD)/10_timing_$(1)_$(2).log 2>&1 || (tail $(FLOW_BUILD)/10_timing_$(1)_$(2).log; exit 1)

final-timing: $(call STAGE_DB,10_final) flow/corner_timing.tcl
	@$(call CORNER_TIMING,func,ss,$(FUNC_SDC),$(SS_LIBS))
	@$(call CORNER_TIMING,func,ff,$(FUNC_SDC),$(FF_LIBS))
	@$(call CORNER_TIMING,shift,ss,$(SHIFT_SDC),$(SS_LIBS))
	@$(call CORNER_TIMING,shift,ff,$(SHIFT_SDC),$(FF_LIBS))
	@grep -h -E "^(func|shift)_" $(FLOW_BUILD)/10_timing_*.log

# Hand-off views of the routed block
# GDS, LEF abstract, a timing model at SS and at FF (each in a session of its
# own, from the functional constraints without set_driving_cell), netlist,
# SPEF, the constraints of both modes, the pin order, the scan chains and the
# rule-check report.
HANDOFF = build/handoff
HANDOFF_RULES = $(FLOW_BUILD)/reports/10_rule_check.txt
HANDOFF_MODEL = mkdir -p $(HANDOFF)/work && sed '/set_driving_cell/d' $(FUNC_SDC) > $(HANDOFF)/work/func_model.sdc && \
  CORNER_LIBS="$(2) $(MACRO_LIBS)" MODEL_SDC=$(HANDOFF)/work/func_model.sdc MODEL_NAME=$(DESIGN_TOP)_$(1) \
  MODEL_LIB=$(HANDOFF)/$(DESIGN_TOP)_$(1).lib FLOW_STAGE=model_$(1) $(PNR) flow/timing_model.tcl > $(HANDOFF)/work/model_$(1).log 2>&1 \
  || (tail $(HANDOFF)/work/model_$(1).log; exit 1)
HANDOFF_SDC_MODE = CORNER_LIBS="$(SS_LIBS) $(MACRO_LIBS)" MODE_SDC=$(2) HANDOFF_SDC=$(HANDOFF)/$(DESIGN_TOP)_$(1).sdc \
  FLOW_STAGE=sdc_$(1) $(PNR) flow/handoff_sdc.tcl > $(HANDOFF)/work/sdc_$(1).log 2>&1 || (tail $(HANDOFF)/work/sdc_$(1).log; exit 1)

.PHONY: handoff-views
handoff-views: final flow/timing_model.tcl flow/handoff_sdc.tcl flow/abstract.tcl
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/work
	cp $(FLOW_BUILD)/10_final.gds $(HANDOFF)/$(DESIGN_TOP).gds
	cp $(FLOW_BUILD)/10_final.v $(HANDOFF)/$(DESIGN_TOP).v
	cp $(FLOW_BUILD)/10_final.spef $(HANDOFF)/$(DESIGN_TOP).spef
	cp $(PIN_ORDER) $(HANDOFF)/pin_order.cfg
	cp $(FLOW_BUILD)/6_scan_chains.json $(HANDOFF)/scan_chains.json
	ABSTRACT_SOURCE=$(FLOW_BUILD)/10_final.odb ABSTRACT_LEF=$(HANDOFF)/$(DESIGN_TOP).lef \
	  FLOW_STAGE=abstract $(PNR) flow/abstract.tcl > $(HANDOFF)/work/abstract.log 2>&1 || (tail $(HANDOFF)/work/abstract.log; exit 1)
	python3 flow/check_abstract.py --lef $(HANDOFF)/$(DESIGN_TOP).lef --def $(FLOW_BUILD)/10_final.def --tech-lef $(TECH_LEF) --pin-order $(PIN_ORDER) \
	  > $(HANDOFF)/work/abstract_check.log 2>&1 || (tail $(HANDOFF)/work/abstract_check.log; exit 1)
	@tail -1 $(HANDOFF)/work/abstract_check.log
	@$(call HANDOFF_MODEL,ss,$(SS_LIBS))
	@$(call HANDOFF_MODEL,ff,$(FF_LIBS))
	@$(call HANDOFF_SDC_MODE,func,$(FUNC_SDC))
	@$(call HANDOFF_SDC_MODE,shift,$(SHIFT_SDC))
	python3 flow/check_rules.py --routed --def $(FLOW_BUILD)/10_final.def --lef $(FLOW_LEFS) --out $(HANDOFF)/rule_check.txt || true
	python3 flow/handoff_list.py $(HANDOFF)

equivalence: $(call STAGE_DB,6_scan_stitch)
	$(EQUIV) $(FLOW_BUILD)/6_scan_stitch.v $(SYNTH_DIR)/stages $(FLOW_BUILD)/equivalence $(FLOW_LIBS)

# The final netlist after the clock tree, repair and the via-stack ECO
equivalence-final: $(call STAGE_DB,10_final)
	$(EQUIV) $(FLOW_BUILD)/10_final.v $(SYNTH_DIR)/stages $(FLOW_BUILD)/equivalence_final $(FLOW_LIBS)

# The same claim in two steps, through the synthesized netlist: the RTL against
# the synthesized netlist, and that netlist against the final one. Both are
# proofs of the equivalence checker under the same job; the second compares
# two cell netlists.
equivalence-synth: $(SYNTH_DIR)/synth.v
	$(EQUIV) $(SYNTH_DIR)/synth.v $(SYNTH_DIR)/stages $(FLOW_BUILD)/equivalence_synth $(FLOW_LIBS)

equivalence-final-synth: $(call STAGE_DB,10_final) $(SYNTH_DIR)/synth.v
	EQUIV_GOLDEN=$(SYNTH_DIR)/synth.v $(EQUIV) $(FLOW_BUILD)/10_final.v none $(FLOW_BUILD)/equivalence_final_synth $(FLOW_LIBS)

# The bad copy has to end in a difference found (exit 1), not in no answer.
# EQUIV_MUTATION names an instance and the cell that it takes in the copy.
EQUIV_MUTATION ?=
equivalence-final-synth-bad: $(call STAGE_DB,10_final) $(SYNTH_DIR)/synth.v
	python3 flow/mutate_netlist.py $(FLOW_BUILD)/10_final.v $(FLOW_BUILD)/10_final_mutated.v $(EQUIV_MUTATION)
	EQUIV_GOLDEN=$(SYNTH_DIR)/synth.v python3 flow/expect_failure.py env $(EQUIV) $(FLOW_BUILD)/10_final_mutated.v none $(FLOW_BUILD)/equivalence_final_synth_bad $(FLOW_LIBS)
	@code=$$(cat $(FLOW_BUILD)/equivalence_final_synth_bad/exit_status 2>/dev/null || echo none); \
	  if [ "$$code" = 1 ]; then echo "PASS the checker found the difference in the bad copy (exit 1)"; \
	  else echo "FAIL the checker ended with exit $$code on the bad copy, not with a difference found"; exit 1; fi

# Any netlist against this design's RTL, with the stages of a synthesis as hints
equivalence-netlist:
	$(EQUIV) $(EQUIV_NETLIST) $(EQUIV_STAGES) $(EQUIV_OUT) $(FLOW_LIBS)

# The final netlist with the instance EQUIV_MUTATION names in another cell, against the RTL, must end in a difference found (exit 1)
equivalence-final-found-bad: $(call STAGE_DB,10_final)
	python3 flow/mutate_netlist.py $(FLOW_BUILD)/10_final.v $(FLOW_BUILD)/10_final_mutated.v $(EQUIV_MUTATION)
	python3 flow/expect_failure.py env $(EQUIV) $(FLOW_BUILD)/10_final_mutated.v $(SYNTH_DIR)/stages $(FLOW_BUILD)/equivalence_final_found_bad $(FLOW_LIBS)
	@code=$$(cat $(FLOW_BUILD)/equivalence_final_found_bad/exit_status 2>/dev/null || echo none); \
	  if [ "$$code" = 1 ]; then echo "PASS the checker found the difference in the bad copy (exit 1)"; \
	  else echo "FAIL the checker ended with exit $$code on the bad copy, not with a difference found"; exit 1; fi

equivalence-final-bad: $(call STAGE_DB,10_final)
	python3 flow/mutate_netlist.py $(FLOW_BUILD)/10_final.v $(FLOW_BUILD)/10_final_mutated.v
	python3 flow/expect_failure.py env $(EQUIV) $(FLOW_BUILD)/10_final_mutated.v $(SYNTH_DIR)/stages $(FLOW_BUILD)/equivalence_final_bad $(FLOW_LIBS)

equivalence-bad: $(call STAGE_DB,6_scan_stitch)
	python3 flow/mutate_netlist.py $(FLOW_BUILD)/6_scan_stitch.v $(FLOW_BUILD)/6_scan_stitch_mutated.v
	python3 flow/expect_failure.py env $(EQUIV) $(FLOW_BUILD)/6_scan_stitch_mutated.v $(SYNTH_DIR)/stages $(FLOW_BUILD)/equivalence_bad $(FLOW_LIBS)

check-constraints-bad: $(call STAGE_DB,7_detail_place)
	python3 flow/expect_failure.py env BAD_CASE=unconstrained FLOW_STAGE=bad $(PNR) flow/bad_constraints.tcl
	BAD_CASE=unmatched FLOW_STAGE=bad $(PNR) flow/bad_constraints.tcl > $(FLOW_BUILD)/bad_unmatched.log 2>&1
	python3 flow/expect_failure.py python3 flow/check_log.py $(FLOW_BUILD)/bad_unmatched.log

EARLY_CONFIG ?= signoff/mezz_enc.toml

early: $(call STAGE_DB,7_detail_place)
	signoff run $(EARLY_CONFIG) --early $(FLOW_BUILD)/7_detail_place.def --out $(FLOW_BUILD)/early > $(FLOW_BUILD)/early.log 2>&1; \
	  status=$$?; tail -12 $(FLOW_BUILD)/early.log; exit $$status

ci-flow: $(call STAGE_DB,7_detail_place)
	$(MAKE) -f flow/Makefile check-floorplan check-floorplan-bad check-constraints-bad check-abstract check-abstract-bad slvt-count NETLIST=$(FLOW_BUILD)/7_detail_place.def
	$(MAKE) -f flow/Makefile equivalence
	$(MAKE) -f flow/Makefile early

check-floorplan: $(call STAGE_DB,7_detail_place)
	python3 flow/check_floorplan.py --pin-order $(PIN_ORDER) --def $(FLOW_BUILD)/7_detail_place.def --plan $(FLOW_BUILD)/2_plan.json --chains $(FLOW_BUILD)/6_scan_chains.json --sdc $(FUNC_SDC)

check-floorplan-bad: $(call STAGE_DB,7_detail_place)
	python3 flow/make_bad_def.py $(FLOW_BUILD)/7_detail_place.def $(FLOW_BUILD)/bad
	python3 flow/expect_failure.py python3 flow/check_floorplan.py --pin-order $(PIN_ORDER) --def $(FLOW_BUILD)/bad/unpadded.def --plan $(FLOW_BUILD)/2_plan.json --chains $(FLOW_BUILD)/6_scan_chains.json --sdc $(FUNC_SDC)
	python3 flow/expect_failure.py python3 flow/check_floorplan.py --pin-order $(PIN_ORDER) --def $(FLOW_BUILD)/bad/flipped.def --plan $(FLOW_BUILD)/2_plan.json --chains $(FLOW_BUILD)/6_scan_chains.json --sdc $(FUNC_SDC)

# LEF abstract of the placed design: reserved tracks open, everything else closed, pins open from outside
check-abstract: $(call STAGE_DB,7_detail_place) flow/abstract.tcl flow/check_abstract.py
	ABSTRACT_SOURCE=$(FLOW_BUILD)/7_detail_place.odb ABSTRACT_LEF=$(FLOW_BUILD)/7_abstract.lef \
	  FLOW_STAGE=abstract $(PNR) flow/abstract.tcl > $(FLOW_BUILD)/7_abstract.log 2>&1 || (tail $(FLOW_BUILD)/7_abstract.log; exit 1)
	python3 flow/check_abstract.py --lef $(FLOW_BUILD)/7_abstract.lef --def $(FLOW_BUILD)/7_detail_place.def --tech-lef $(TECH_LEF) --pin-order $(PIN_ORDER)

# The same check on copies with a reserved track covered, a hole in M3 and a pin buried
check-abstract-bad: check-abstract flow/bad_abstracts.py
	python3 flow/bad_abstracts.py $(FLOW_BUILD)/7_abstract.lef $(FLOW_BUILD)/bad
	python3 flow/expect_failure.py python3 flow/check_abstract.py --lef $(FLOW_BUILD)/bad/reserved_covered.lef --def $(FLOW_BUILD)/7_detail_place.def --tech-lef $(TECH_LEF) --pin-order $(PIN_ORDER)
	python3 flow/expect_failure.py python3 flow/check_abstract.py --lef $(FLOW_BUILD)/bad/obstruction_hole.lef --def $(FLOW_BUILD)/7_detail_place.def --tech-lef $(TECH_LEF) --pin-order $(PIN_ORDER)
	python3 flow/expect_failure.py python3 flow/check_abstract.py --lef $(FLOW_BUILD)/bad/pin_buried.lef --def $(FLOW_BUILD)/7_detail_place.def --tech-lef $(TECH_LEF) --pin-order $(PIN_ORDER)

clean:
	rm -rf $(FLOW_BUILD)

# Run one script in the flow's settings, for debugging
pnr-script:
	FLOW_STAGE=debug $(PNR) $(SCRIPT)
