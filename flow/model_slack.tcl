# Port slack of the routed block or of its model in a top level

source [file dirname [info script]]/model_ports.tcl

set source $::env(MODEL_SOURCE)
set rows $::env(MODEL_ROWS)
set reference $::env(MODEL_REFERENCE)

if {$source eq "block"} {
  load_block $::env(MODEL_SDC)

  # Write the latency of each clock's reference register
  # The block's port budgets count from this register's early and late arrivals, which the top's outside registers take over.
  set channel [open $reference w]
  foreach clock {core_clk hclk} {
    set pin [lindex [at_mean_arrival $clock] 3]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $clock at [get_full_name $pin]"
    }
    puts $channel "set ${clock}_reference_early $early"
    puts $channel "set ${clock}_reference_late $late"
    puts "$clock reference [get_full_name $pin]: early $early, late $late"
  }
  close $channel
} else {
  # Load the model in the top level behind the block's reference latencies
  source $reference
  load_model $::env(MODEL_TOP_DIR)/model_top_func.sdc
}

# Write the ports' worst paths
set channel [open $rows w]
set count [write_port_rows $channel budget]
close $channel
puts "wrote $rows: $count ports of the $source at $::env(MODEL_CORNER)"
