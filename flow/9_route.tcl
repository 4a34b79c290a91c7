# Routing

set fast_corner 1
source flow/load.tcl
source flow/check_stage.tcl
read_stage 8_cts
source flow/padding.tcl
source flow/vt_cap.tcl
set_dont_use $::env(SYNTH_DONT_USE)
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# Time behind the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/test_pin_setup.tcl

# Set signal and clock layers
source flow/clock_layers.tcl

# Meet the minimum area at the supply stacks
source flow/stack_pads.tcl

# Route globally
global_route -congestion_report_file $reports/9_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/9_global_route.rpt
report_tns -digits 1 >> $reports/9_global_route.rpt
report_worst_slack -min -digits 1 >> $reports/9_global_route.rpt

# Repair on global routes
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_timing -hold -skip_pin_swap -hold_margin $::env(HOLD_MARGIN)
if {[cap_slvt $::env(SLVT_FLOW_PCT)]} {
  estimate_parasitics -global_routing
  repair_timing -setup -skip_pin_swap -skip_vt_swap -repair_tns 100
}
detailed_placement
check_placement -verbose

# Route again where repair moved cells
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/9_congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $reports/9_global_route.rpt
report_tns -digits 1 >> $reports/9_global_route.rpt
report_worst_slack -min -digits 1 >> $reports/9_global_route.rpt

# Fill the rows
# Decap and filler cells go in before detailed routing, so that the router keeps its wires clear of their M1.
set fillers {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
filler_placement $fillers
global_connect
check_placement -verbose

# Route in detail
detailed_route -output_drc $reports/9_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Time on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/9_route_first.spef
read_spef $build/9_route_first.spef
report_worst_slack -max -digits 1 > $reports/9_extracted.rpt
report_tns -digits 1 >> $reports/9_extracted.rpt
report_worst_slack -min -digits 1 >> $reports/9_extracted.rpt

# Repair hold on extracted wires
# Extraction reads hold about 10 ps worse at the fast corner than the global
# routes did, mostly on scan ports and short scan hops, so the margin is paid
# again here and the touched nets are routed anew.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_timing -hold -skip_pin_swap -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "rerouting [dict size $touched] nets touched by hold repair"
global_route -end_incremental -congestion_report_file $reports/9_congestion_hold.rpt
filler_placement $fillers
global_connect
detailed_route -output_drc $reports/9_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Check the wiring and the rules
if {[info exists ::env(PNR_WIRING_CHECK)]} {
  source $::env(PNR_WIRING_CHECK)
}
drt::check_drc -output_file $reports/9_check_drc.rpt

check_macros
check_supplies
write_stage 9_route
write_verilog $build/9_route.v
