# Failing setup endpoints of a layout at one corner

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)

# Read the constraints, behind the tree when the layout has one
if {$::env(TIMING_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(TIMING_SPEF)
} else {
  read_sdc $::env(TIMING_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Write one line per endpoint under the slack limit: slack, logic depth, start and end
# The depth counts the cell outputs along the path after the launching register.
set slack_limit [expr {[info exists ::env(TIMING_SLACK_MAX)] ? $::env(TIMING_SLACK_MAX) : 0}]
set out [open $::env(TIMING_OUT) w]
set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $slack_limit]
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set depth -1
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr depth
    }
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  puts $out [format "%.1f %d %s %s" [expr {$slack}] $depth $start $end]
}
close $out
puts "endpoint timing: [llength $ends] endpoints under $slack_limit ps written to $::env(TIMING_OUT)"
report_worst_slack -max -digits 1
report_tns -digits 1
