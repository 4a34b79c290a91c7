# Constraints of one mode for hand-off
#
# The mode's constraints are read behind the routed tree and written out with
# every port budget resolved to a number, so that the written file needs no
# procedure from outside the project.

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_BUILD)/10_final.odb

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_BUILD)/10_final.spef
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
puts "wrote $::env(HANDOFF_SDC) from $::env(MODE_SDC)"
