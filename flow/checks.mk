# Scan, four-state and rule checks of the layout

FLOW_BUILD ?= build/flow
CHECKS_BUILD ?= build/checks
CHECK_NETLIST = $(or $(NETLIST),$(FLOW_BUILD)/7_detail_place.v)
CHECK_CHAINS = $(or $(CHAINS),$(FLOW_BUILD)/6_scan_chains.json)
CHECK_DEF = $(or $(DEF),$(FLOW_BUILD)/7_detail_place.def)
RULE_REPORT ?= $(FLOW_BUILD)/rule_check.txt
RULE_LEFS = $(or $(FLOW_LEFS),$(error FLOW_LEFS is not set))
RULE_MODE = $(if $(ROUTED),--routed) $(if $(RESERVE_DEF),--reserve-def $(RESERVE_DEF))

.PHONY: scan-sim scan-sim-bad xcheck xcheck-bad rule-check rule-check-bad

# Scan shift and flop order through every chain
scan-sim:
	env $(SCAN_SIM) $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECKS_BUILD)/scan

scan-sim-bad:
	mkdir -p $(CHECKS_BUILD)/bad
	python3 tests/scan/swap_links.py $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECKS_BUILD)/bad/swapped_links.v
	python3 flow/expect_failure.py env $(SCAN_SIM) $(CHECKS_BUILD)/bad/swapped_links.v $(CHECK_CHAINS) $(CHECKS_BUILD)/bad/scan_swapped
	@sed -n '/^chain     clock/,/SCAN /p' $(CHECKS_BUILD)/bad/scan_swapped/scan_sim.log | grep -v ' pass$$'
	python3 tests/scan/wrong_length.py $(CHECK_CHAINS) $(CHECKS_BUILD)/bad/wrong_length.json
	python3 flow/expect_failure.py env $(SCAN_SIM) $(CHECK_NETLIST) $(CHECKS_BUILD)/bad/wrong_length.json $(CHECKS_BUILD)/bad/scan_length
	@sed -n '/^chain     clock/,/SCAN /p' $(CHECKS_BUILD)/bad/scan_length/scan_sim.log | grep -v ' pass$$'
	python3 tests/scan/swap_entries.py $(CHECK_CHAINS) $(CHECKS_BUILD)/bad/swapped_entries.json
	python3 flow/expect_failure.py env $(SCAN_SIM) $(CHECK_NETLIST) $(CHECKS_BUILD)/bad/swapped_entries.json $(CHECKS_BUILD)/bad/scan_entries
	@sed -n '/^chain     clock/,/SCAN /p' $(CHECKS_BUILD)/bad/scan_entries/scan_sim.log | grep -v ' pass$$'
	python3 tests/scan/exchange_flops.py $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECKS_BUILD)/bad/exchanged_flops.v
	python3 flow/expect_failure.py env $(SCAN_SIM) $(CHECKS_BUILD)/bad/exchanged_flops.v $(CHECK_CHAINS) $(CHECKS_BUILD)/bad/scan_exchanged
	@sed -n '/^chain     clock/,/SCAN /p' $(CHECKS_BUILD)/bad/scan_exchanged/scan_sim.log | grep -v ' pass$$'
	python3 tests/scan/drop_entry.py $(CHECK_CHAINS) $(CHECKS_BUILD)/bad/dropped_entry.json
	python3 flow/expect_failure.py env $(SCAN_SIM) $(CHECK_NETLIST) $(CHECKS_BUILD)/bad/dropped_entry.json $(CHECKS_BUILD)/bad/scan_dropped

# Four-state run from X through both resets, then each reset alone and both together in traffic
xcheck:
	env $(XCHECK) $(CHECK_NETLIST) $(CHECKS_BUILD)/xcheck

# The core reset cut at one flop, and taken from hresetn there, must fail the runs of a reset alone
XCHECK_FRAME_FLOP = u_pix_in.in_frame$$_SDFFE_PP0P_
xcheck-bad:
	mkdir -p $(CHECKS_BUILD)/bad
	python3 tests/netlist/cut_reset.py $(CHECK_NETLIST) $(CHECKS_BUILD)/bad/cut_reset.v
	python3 flow/expect_failure.py env $(XCHECK) $(CHECKS_BUILD)/bad/cut_reset.v $(CHECKS_BUILD)/bad/xcheck_cut
	@sed -n '/^    output     clock/,/XCHECK /p' $(CHECKS_BUILD)/bad/xcheck_cut/xcheck.log
	python3 tests/netlist/cut_reset.py $(CHECK_NETLIST) $(CHECKS_BUILD)/bad/cut_frame.v --reset-cell u_core_reset_sync.u_bypass --flop '$(XCHECK_FRAME_FLOP)'
	python3 flow/expect_failure.py env $(XCHECK) $(CHECKS_BUILD)/bad/cut_frame.v $(CHECKS_BUILD)/bad/xcheck_frame
	@grep -E '^(problem|phase [0-9].*: (pass|FAIL))' $(CHECKS_BUILD)/bad/xcheck_frame/xcheck.log
	@grep -q '^phase 2 core_rst_n alone: FAIL' $(CHECKS_BUILD)/bad/xcheck_frame/xcheck.log || { echo "FAIL core_rst_n alone passed the cut core reset"; exit 1; }
	python3 tests/netlist/cut_reset.py $(CHECK_NETLIST) $(CHECKS_BUILD)/bad/swapped_frame.v --reset-cell u_core_reset_sync.u_bypass --flop '$(XCHECK_FRAME_FLOP)' --swap-to hresetn
	python3 flow/expect_failure.py env $(XCHECK) $(CHECKS_BUILD)/bad/swapped_frame.v $(CHECKS_BUILD)/bad/xcheck_swapped
	@grep -E '^(problem|phase [0-9].*: (pass|FAIL))' $(CHECKS_BUILD)/bad/xcheck_swapped/xcheck.log
	@grep -q '^phase 3 hresetn alone: FAIL' $(CHECKS_BUILD)/bad/xcheck_swapped/xcheck.log || { echo "FAIL hresetn alone passed a core flop reset by hresetn"; exit 1; }

# Manufacturability rules
# Give ROUTED=1 for a routed layout, and RESERVE_DEF for one whose track obstructions were released.
rule-check:
	python3 flow/check_rules.py $(RULE_MODE) --def $(CHECK_DEF) --lef $(RULE_LEFS) --out $(RULE_REPORT)

# Bad copies of the placed layout, whose gaps are not yet taken by fill
rule-check-bad:
	mkdir -p $(CHECKS_BUILD)/bad
	python3 flow/bad_rule_defs.py $(FLOW_BUILD)/7_detail_place.def $(CHECKS_BUILD)/bad --lef $(RULE_LEFS)
	python3 flow/expect_failure.py python3 flow/check_rules.py --def $(CHECKS_BUILD)/bad/unpadded.def --lef $(RULE_LEFS) --out $(CHECKS_BUILD)/bad/rule_unpadded.txt
	python3 flow/expect_failure.py python3 flow/check_rules.py --def $(CHECKS_BUILD)/bad/reserved_wire.def --lef $(RULE_LEFS) --out $(CHECKS_BUILD)/bad/rule_reserved_wire.txt
	python3 flow/expect_failure.py python3 flow/check_rules.py --routed --def $(FLOW_BUILD)/7_detail_place.def --lef $(RULE_LEFS) --out $(CHECKS_BUILD)/bad/rule_unrouted.txt
	python3 flow/expect_failure.py python3 flow/check_rules.py --def $(CHECKS_BUILD)/bad/gate_feed.def --lef $(RULE_LEFS) --out $(CHECKS_BUILD)/bad/rule_gate_feed.txt
	@grep -h -A2 -E '^5\([abc]\) first' $(CHECKS_BUILD)/bad/rule_unpadded.txt $(CHECKS_BUILD)/bad/rule_reserved_wire.txt $(CHECKS_BUILD)/bad/rule_unrouted.txt $(CHECKS_BUILD)/bad/rule_gate_feed.txt
	@grep -q '^result  FAIL 5(a)$$' $(CHECKS_BUILD)/bad/rule_gate_feed.txt || { echo "FAIL 5(a) passed the clock gate fed over M4"; exit 1; }

# The SLVT count and the hand-off list on bad inputs: a limit under the share, and views missing or cut short
.PHONY: slvt-count-bad handoff-bad
slvt-count-bad:
	python3 flow/expect_failure.py python3 flow/count_vt.py --limit 1 $(FLOW_BUILD)/10_final.def

handoff-bad:
	rm -rf $(CHECKS_BUILD)/bad/handoff
	mkdir -p $(CHECKS_BUILD)/bad/handoff
	cp $(HANDOFF)/*.sdc $(HANDOFF)/*.cfg $(HANDOFF)/*.json $(HANDOFF)/mezz_enc.v $(CHECKS_BUILD)/bad/handoff/
	head -c 4000 $(HANDOFF)/mezz_enc_ss.lib > $(CHECKS_BUILD)/bad/handoff/mezz_enc_ss.lib
	python3 flow/expect_failure.py python3 flow/handoff_list.py $(CHECKS_BUILD)/bad/handoff
