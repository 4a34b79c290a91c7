# Routed timing at one corner

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_BUILD)/10_final.odb
read_spef $::env(FLOW_BUILD)/10_final.spef

# Read the mode's constraints behind the tree
# The parasitics are read again because the constraints set loads after the first reading.
set ::clock_tree_built 1
read_sdc $::env(CORNER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_BUILD)/10_final.spef

# Report slack and the trees
set name $::env(CORNER_NAME)
set report $::env(FLOW_BUILD)/reports/10_timing_$name.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 >> $report
with_output_to_variable setup {report_worst_slack -max -digits 1}
with_output_to_variable hold {report_worst_slack -min -digits 1}
puts "$name: [string trim $setup], [string trim $hold]"
