# mezz_enc model at its clock ports

set_units -time ps -capacitance fF

# Clocks
# MODEL_CORE_PERIOD gives the period of a faster grade of the block.
set core_period [expr {[info exists ::env(MODEL_CORE_PERIOD)] ? $::env(MODEL_CORE_PERIOD) : 1000}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]

# Test pins
# Hold scan_en and test_mode low, as the block's functional mode does.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Loads
set_load 10 [all_outputs]

# Derates
# Derate cell and net delays as the block does, because the model's clock-to-output arcs are written without the derates while its setup and hold arcs already carry them.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Pixel input and bitstream output
set_input_delay 0 -clock core_clk [get_ports {pix_valid pix_sof pix_data[*]}]
set_output_delay 0 -clock core_clk [get_ports {bs_valid bs_first bs_last bs_data[*] frame_sync}]

# AHB-Lite slave
set_input_delay 0 -clock hclk [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_output_delay 0 -clock hclk [get_ports {hreadyout hresp hrdata[*]}]
