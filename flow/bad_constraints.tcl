# Constraint faults that the stage checks must catch

source flow/load.tcl
source flow/check_stage.tcl
read_stage 7_detail_place

# Break the constraints as the case asks
if {$::env(BAD_CASE) eq "unmatched"} {
  set_false_path -from [get_ports no_such_port]
  puts "added a false path from a port that does not exist"
} elseif {$::env(BAD_CASE) eq "unconstrained"} {
  unset_output_delay -clock [get_clocks core_clk] [get_ports {bs_valid bs_first bs_last bs_data[*]}]
  puts "removed the output delays of the bitstream"
}
check_constraints
