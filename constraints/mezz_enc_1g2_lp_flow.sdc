# mezz_enc_1g2 release 2.2 constraints for placement and repair

source constraints/mezz_enc_1g2_flow.sdc

# Core reset into the bypass
# Bound core_rst_n to the bypass cell's functional-mode input by the functional bound less the 20 ps margin of the core clock, because the sign-off's functional mode times that pin as an endpoint, while the grade's bound of the shift period leaves repair blind to it. The bound cuts the paths through the pin, which only the shift period bounded.
set_max_delay -ignore_clock_latency 813 -from [get_ports core_rst_n] -to [get_pins u_core_reset_sync.u_bypass/A2]
