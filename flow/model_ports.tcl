# Ports and sessions of the model checks

# Port groups by clock and direction
set model_ports {
  core_clk input {pix_valid pix_sof pix_data[*]}
  core_clk output {bs_valid bs_first bs_last bs_data[*] frame_sync}
  hclk input {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}
  hclk output {hreadyout hresp hrdata[*]}
}

# Read the routed block at one corner under the given constraints
# The parasitics are read again because the constraints set loads after the first reading.
proc load_block {sdc} {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }
  read_db $::env(FLOW_BUILD)/10_final.odb
  read_spef $::env(FLOW_BUILD)/10_final.spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(FLOW_BUILD)/10_final.spef
}

# Read the model as a cell of the top level
# The kit's libraries stay loaded for the driving cell of the top's constraints.
proc load_model {sdc} {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  read_lef $::env(MODEL_LEF)
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(MODEL_TOP_DIR)/model_top.v
  link_design model_top
  read_sdc $sdc
}

# Write the worst path of each port, per path group and per min and max
# A port without a constrained path gets a row with the clock "none".
proc write_port_rows {channel context} {
  set count 0
  foreach {clock direction patterns} $::model_ports {
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      foreach delay {max min} {
        if {$direction eq "input"} {
          set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        } else {
          set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        }
        if {![llength $ends]} {
          puts $channel [join [list $context $name $direction $clock $delay none 0 0 -] \t]
          continue
        }
        foreach end $ends {
          set end_clock [get_property $end endpoint_clock]
          set period [get_property $end_clock period]
          set slack [format %.3f [get_property $end slack]]
          set pin [get_full_name [get_property $end endpoint]]
          puts $channel [join [list $context $name $direction $clock $delay [get_name $end_clock] $period $slack $pin] \t]
        }
      }
      incr count
    }
  }
  return $count
}
