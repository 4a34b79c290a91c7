include = "signoff/mezz_enc.limits.toml"
design = "design.json"
patience = 3

# Netlist of synthesis and the placed layout; the routed database and GDS
# replace def and join gds once routing is in the flow.
[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/7_detail_place.def"

# The core reset into its synchronizer, functional mode only, because
# test_mode bypasses the synchronizer in shift. hresetn needs no entry: the
# constraints time it as an hclk input, since the fabric releases it on hclk.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset, asserted at once and released on core_clk by enc_reset_sync"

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
