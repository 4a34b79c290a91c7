include = "signoff/mezz_enc_1g2.limits.toml"
name = "mezz_enc_1g2_lp"
design = "$lp/design.json"
patience = 3

# Folder of release 2.2's sources and layout
[vars]
lp = "build/lp"

# Netlist of release 2.2's synthesis, routed layout and GDS
[files]
synth = "$lp/flow/synth/synth.v"
def = "$lp/flow/10_final.def"
gds = "$lp/flow/10_final.gds"

# The core reset into its synchronizer, functional mode only, because
# test_mode bypasses the synchronizer in shift. hresetn needs no entry: the
# constraints time it as an hclk input, since the fabric releases it on hclk.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset, taken as data by the two-flop chain of u_core_reset_sync on core_clk; the core resets synchronously from its last flop"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode routes the reset around its synchronizer, so the tester drives the flops' reset directly while the clocks are stopped"

# Functional mode at 1.2 GHz
[[mode]]
name = "func"
sdc = ["constraints/mezz_enc_1g2_func.sdc"]

# Scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/mezz_enc_shift.sdc"]

# Coefficient banks
[[macro]]
name = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.sv"]

# Cost tables
[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Commit handshake, sticky clears and status
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.commit_request", "u_ahb_regs.dropped_clear_request", "u_ahb_regs.truncated_clear_request", "u_reg_sets.commit_ack", "u_reg_sets.core_defaults", "u_reg_sets.dropped", "u_reg_sets.dropped_clear_seen", "u_reg_sets.load_busy", "u_reg_sets.truncated", "u_reg_sets.truncated_clear_seen"]
reason = "four-phase handshakes and level status flags, each through its own two-flop enc_sync"

# Slice count into the fabric domain
[[crossing]]
scheme = "synchroniser"
from = ["u_slice_count.count_gray"]
reason = "Gray-coded count, one bit changing at an increment, each bit through its own two-flop synchronizer; the fabric side takes a value only when two successive samples agree, so the several bits that a core reset clears cannot be read torn"

# Programmed set into the lane set
[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.budget_word", "u_ahb_regs.g_scale[*].scale_value", "u_ahb_regs.g_weight[*].luma_value", "u_ahb_regs.g_weight[*].chroma_value"]
to = ["u_reg_sets.lane_budget_store", "u_reg_sets.lane_scale_store", "u_reg_sets.lane_luma_store", "u_reg_sets.lane_chroma_store"]
reason = "software can change the programmed set only while no commit is pending and no load is outstanding, and the lane set loads only on a load armed by the synchronized commit request"

# Unread bus input
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike, so only htrans[1] decides whether a transfer starts"

# Power recovery: the logic's power at most 17.0 mW in the workload run, with
# the macros' 87.345 mW from the limits (release 2.1 had 20.00 mW of logic)
[[goal]]
figure = "power_mw"
max = 104.34

# Half of release 2.1's setup margin at SS stays
[[goal]]
figure = "setup_slack_ns"
min = 0.020
