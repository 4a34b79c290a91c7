# Onshorex-ENC mezzanine encoder, 1.2 GHz grade: the specification's limits

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the grade's planned 58,000 placed
# instances (release 1.1's 55,318, the added stages and the spare cells)
cells = 116000

[limits]
ir_drop_pct = 3.0

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"

# Macro power estimates, the models being abstract: the 1.0 GHz figures of
# 12 and 4 mW scaled with the clock, since the access pattern per cycle is
# unchanged
[power]
macro_mw = { fakeram7_256x256 = 14.4, fakeram7_64x256 = 4.8 }

# Core clock, 1.2 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

# Fabric clock, 400 MHz, asynchronous to the core clock
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Pixel input, west edge
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

# Bitstream output, east edge
[[timing.port]]
name = ["bs_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

# Frame sync, north edge
[[timing.port]]
name = ["frame_sync"]
modes = ["func"]
output_ns = [0.0, 0.5]

# AHB-Lite slave, north edge
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

# Other ports in functional mode (scan data)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift: a fifth of the 10 ns period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained throughput: one slice of 8,192 samples every 8,192 cycles
[[goal]]
figure = "bench_cycles_per_slice"
max = 8192

# Latency: first output word at most 400 cycles after a slice's last sample
[[goal]]
figure = "bench_latency_cycles"
max = 400

# Drop-in for release 1.1: the same outline of 306.72 x 155.52 um
[[goal]]
figure = "die_area_um2"
min = 47700
max = 47702

[[goal]]
figure = "die_width_um"
min = 306.72
max = 306.72

[[goal]]
figure = "die_height_um"
min = 155.52
max = 155.52
