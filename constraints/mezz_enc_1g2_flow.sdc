# mezz_enc_1g2 constraints for placement and repair

source constraints/mezz_enc_1g2_func.sdc

# Test pins
# Free scan_en and test_mode again, so that hold repair sees the shift paths through the clock gates, which the timer stops while their test enable is held.
unset_case_analysis [get_ports {scan_en test_mode}]
