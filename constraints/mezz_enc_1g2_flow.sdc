# mezz_enc_1g2 constraints for placement and repair

source constraints/mezz_enc_1g2_func.sdc

# Core clock margin
# Add 20 ps to the setup uncertainty of core_clk for synthesis, placement and repair, because synthesis spends every picosecond of slack on area and placement then moves each path by about 12 ps either way. Sign-off reads the functional constraints, without this margin.
set_clock_uncertainty -setup 50 [get_clocks core_clk]

# Test pins
# Free scan_en and test_mode again, so that hold repair sees the shift paths through the clock gates, which the timer stops while their test enable is held.
unset_case_analysis [get_ports {scan_en test_mode}]

# Core reset bypass
# Bound core_rst_n through the synchronizer's bypass by the shift period, because that path carries the reset only with test_mode at 1, in scan shift at 10 ns. Left at one core period, it sends repair after a path that the functional mode does not have.
set_max_delay 10000 -from [get_ports core_rst_n] -through [get_pins u_core_reset_sync.u_bypass/A2]
