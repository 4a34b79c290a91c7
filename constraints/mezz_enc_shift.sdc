# mezz_enc scan shift mode

set_units -time ps -capacitance fF

# Core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test mode
# Hold test_mode high, so that the reset synchronizers are bypassed. The tester sets it before the first shift and keeps it until the test ends.
set_case_analysis 1 [get_ports test_mode]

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

# Scan ports
# The two highest chains shift on hclk and the others on core_clk, whatever the count of chains.
set fabric_chain_count 2
set chain_count 0
while {[llength [get_ports -quiet "scan_in\[$chain_count\]"]]} {
  incr chain_count
}
set core_scan_in {}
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

# Core clock ports
set core_inputs [concat [get_ports {pix_valid pix_sof pix_data[*]}] [get_ports $core_scan_in]]
set core_outputs [concat [get_ports {bs_valid bs_first bs_last bs_data[*] frame_sync}] [get_ports $core_scan_out]]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Fabric clock ports
set fabric_inputs [concat [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}] [get_ports $fabric_scan_in]]
set fabric_outputs [concat [get_ports {hreadyout hresp hrdata[*]}] [get_ports $fabric_scan_out]]
set_input_delay {*}$fabric_outside -max 2000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 2000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Scan enable
# scan_en changes between shift and capture, so it is timed into the flops and clock gates of both clocks with the shift budget of the other inputs.
set_input_delay {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]

# Core reset
# With test_mode high core_rst_n reaches the flops through the synchronizer bypass. It takes the budget of the other core inputs in shift.
set_input_delay {*}$core_outside -max 2000 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
# Bound core_rst_n by one shift period, because it is a plain asynchronous input in test mode.
set_max_delay 10000 -from [get_ports core_rst_n]
# The tester changes the reset only while the clocks are stopped, so no hold relation to core_clk exists.
set_false_path -hold -from [get_ports core_rst_n]

# Crossings between core_clk and hclk
# Bound functional crossings by one shift period, because no chain crosses clocks and these paths are only captured outside shift.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks hclk] -to [get_clocks core_clk]
# Bound functional crossings by one shift period, because no chain crosses clocks and these paths are only captured outside shift.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks hclk]
# The clocks are asynchronous, so no hold relation exists across the crossing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# The clocks are asynchronous, so no hold relation exists across the crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
