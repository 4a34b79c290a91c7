include = "signoff/mezz_enc.limits.toml"
name = "mezz_enc-eco2"
design = "$eco/design.json"
patience = 3

# Folder of the patched sources and the change's layout
[vars]
eco = "build/mend"

# Netlist of synthesis, routed layout and GDS
[files]
synth = "$eco/flow/synth/synth.v"
def = "$eco/flow/10_final.def"
gds = "$eco/flow/10_final.gds"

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

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/mezz_enc_func.sdc"]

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

# Outline frozen at RTL freeze: 46% utilization at 2:1 gave the die
[[goal]]
figure = "die_width_um"
min = 306.72
max = 306.72

[[goal]]
figure = "die_height_um"
min = 155.52
max = 155.52

# Release 1.1's routed layout stays as it was but for metal and vias
# Release 1.1.1 moves six gate inputs to tie nets: no cell is added, removed,
# moved, resized or swapped, fill included, and the pins, outline and clock tree stay.
[frozen]
start = "$eco/start.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "release 1.1.1 is a metal-only change on release 1.1's routed database, so that the chip keeps release 1.1's base masks"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
