# Global placement

source flow/load.tcl
source flow/check_stage.tcl
read_stage 4_scan_swap
source flow/padding.tcl
set_dont_use $::env(SYNTH_DONT_USE)

# Place
set_routing_layers -signal M2-M7 -clock M2-M7
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

check_macros
check_supplies
write_stage 5_global_place
