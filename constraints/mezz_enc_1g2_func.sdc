# mezz_enc_1g2 functional mode, 1.2 GHz grade

set_units -time ps -capacitance fF

# Core clock
create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test pins
# Hold scan_en and test_mode low in the functional mode, so that scan muxes, clock gate test enables and the reset synchronizer bypass stay out of the timing.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# Pixel input
set pixel_inputs [get_ports {pix_valid pix_sof pix_data[*]}]
set_input_delay {*}$core_outside -max 400 $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs

# Bitstream output
set bitstream_outputs [get_ports {bs_valid bs_first bs_last bs_data[*]}]
set_output_delay {*}$core_outside -max 450 $bitstream_outputs
set_output_delay {*}$core_outside -min 0 $bitstream_outputs

# Frame sync
set_output_delay {*}$core_outside -max 500 [get_ports frame_sync]
set_output_delay {*}$core_outside -min 0 [get_ports frame_sync]

# AHB-Lite slave
# hresetn is timed as a bus input, because the fabric releases it on hclk and the bus flops take it directly.
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric_outside -max 1200 $bus_inputs
set_input_delay {*}$fabric_outside -min 0 $bus_inputs
set_output_delay {*}$fabric_outside -max 1200 $bus_outputs
set_output_delay {*}$fabric_outside -min 0 $bus_outputs

# Scan ports
# The two highest chains shift on hclk and the others on core_clk, whatever the count of chains.
set fabric_chain_count 2
set chain_count 0
while {[llength [get_ports -quiet "scan_in\[$chain_count\]"]]} {
  incr chain_count
}
set core_scan_in {scan_en test_mode}
set core_scan_out {}
set fabric_scan_in {}
set fabric_scan_out {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain < $chain_count - $fabric_chain_count} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  } else {
    lappend fabric_scan_in "scan_in\[$chain\]"
    lappend fabric_scan_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core_outside -max 400 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 450 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_outside -max 400 [get_ports $fabric_scan_in]
set_input_delay {*}$fabric_outside -min 0 [get_ports $fabric_scan_in]
set_output_delay {*}$fabric_outside -max 450 [get_ports $fabric_scan_out]
set_output_delay {*}$fabric_outside -min 0 [get_ports $fabric_scan_out]

# Core reset
# core_rst_n enters the first flop of its synchronizer as data. It takes the budget of the other core inputs, so that its one path has a clock.
set_input_delay {*}$core_outside -max 400 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
# Bound core_rst_n by one core period, because it is asynchronous to core_clk and only the synchronizer's first flop takes it. The bound leaves out the clock latency, as for the crossings: at 833 ps the latency counted into the input delay left the path to the bypass cell 64 ps short.
set_max_delay -ignore_clock_latency 833 -from [get_ports core_rst_n]
# No hold relation to core_clk exists for an asynchronous input.
set_false_path -hold -from [get_ports core_rst_n]

# Crossings between core_clk and hclk
# Bound fabric-to-core paths by one core period, because they end in enc_sync first stages or in the lane and pass-2 sets, which load the held programmed set only after the commit handshake.
set_max_delay -ignore_clock_latency 833 -from [get_clocks hclk] -to [get_clocks core_clk]
# Bound core-to-fabric paths by one core period, because they end in enc_sync first stages or in status read on the bus after synchronization.
set_max_delay -ignore_clock_latency 833 -from [get_clocks core_clk] -to [get_clocks hclk]
# The clocks are asynchronous, so no hold relation exists across the crossing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# The clocks are asynchronous, so no hold relation exists across the crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
