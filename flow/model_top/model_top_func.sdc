# mezz_enc model in a top level, functional mode

set_units -time ps -capacitance fF

# Core clock
# MODEL_CORE_PERIOD gives the period of a faster grade of the block.
set core_period [expr {[info exists ::env(MODEL_CORE_PERIOD)] ? $::env(MODEL_CORE_PERIOD) : 1000}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Core registers outside the block
# Clock them at the block's reference register, early and late, because the block's port budgets count from that register. The session sets both latencies from the routed block.
create_clock -name core_outside -period $core_period
set_clock_latency -source -early $::core_clk_reference_early [get_clocks core_outside]
set_clock_latency -source -late $::core_clk_reference_late [get_clocks core_outside]
set_clock_uncertainty -setup 30 [get_clocks core_outside]
set_clock_uncertainty -hold 8 [get_clocks core_outside]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Fabric registers outside the block
create_clock -name fabric_outside -period 2500
set_clock_latency -source -early $::hclk_reference_early [get_clocks fabric_outside]
set_clock_latency -source -late $::hclk_reference_late [get_clocks fabric_outside]
set_clock_uncertainty -setup 75 [get_clocks fabric_outside]
set_clock_uncertainty -hold 8 [get_clocks fabric_outside]

set_propagated_clock [get_clocks {core_clk hclk}]

# Test pins
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
# Derate cell and net delays only, because the model's setup and hold arcs already carry the block's derates and its clock-to-output arcs do not.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Pixel input
set pixel_inputs [get_ports {pix_valid pix_sof pix_data[*]}]
set_input_delay -clock core_outside -max 400 $pixel_inputs
set_input_delay -clock core_outside -min 0 $pixel_inputs

# Bitstream output
set bitstream_outputs [get_ports {bs_valid bs_first bs_last bs_data[*]}]
set_output_delay -clock core_outside -max 450 $bitstream_outputs
set_output_delay -clock core_outside -min 0 $bitstream_outputs

# Frame sync
set_output_delay -clock core_outside -max 500 [get_ports frame_sync]
set_output_delay -clock core_outside -min 0 [get_ports frame_sync]

# AHB-Lite slave
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay -clock fabric_outside -max 1200 $bus_inputs
set_input_delay -clock fabric_outside -min 0 $bus_inputs
set_output_delay -clock fabric_outside -max 1200 $bus_outputs
set_output_delay -clock fabric_outside -min 0 $bus_outputs
