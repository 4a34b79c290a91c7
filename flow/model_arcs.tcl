# Port arcs of the routed block or of its timing model

source [file dirname [info script]]/model_ports.tcl

set source $::env(MODEL_SOURCE)
set rows $::env(MODEL_ROWS)

# Load the block with the model's constraints, or the model in the top level
if {$source eq "block"} {
  load_block $::env(MODEL_SDC)

  # Time the ports from the clock ports, as the model does
  # The model counts its arcs from the edge at the block's clock port and leaves the uncertainty to the top, so the port budgets are moved there and the uncertainty is cleared.
  set_clock_uncertainty 0 [all_clocks]
  foreach {clock direction patterns} $model_ports {
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $patterns]
    } else {
      set_output_delay 0 -clock $clock [get_ports $patterns]
    }
  }
} else {
  load_model $::env(MODEL_TOP_DIR)/model_arcs.sdc
}

# Write the ports' worst paths
set channel [open $rows w]
set count [write_port_rows $channel derated]

# Write the model's bare arcs too, for the record
if {$source eq "model"} {
  unset_timing_derate
  write_port_rows $channel bare
}
close $channel
puts "wrote $rows: $count ports of the $source at $::env(MODEL_CORNER)"
