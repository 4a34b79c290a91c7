# Timing model of the routed block at one corner
#
# Each corner is written in a session of its own, so that the fast model gets
# the fast clock-to-output delays. The constraints come without
# set_driving_cell, which the model would otherwise count into every arc.

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_BUILD)/10_final.odb

set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_BUILD)/10_final.spef

set name $::env(MODEL_NAME)
write_timing_model -library_name $name -cell_name [[ord::get_db_block] getName] $::env(MODEL_LIB)
puts "wrote $::env(MODEL_LIB) as library $name"
