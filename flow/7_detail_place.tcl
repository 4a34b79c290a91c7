# Detailed placement

source flow/load.tcl
source flow/check_stage.tcl
read_stage 6_scan_stitch
source flow/padding.tcl
source flow/vt_cap.tcl
set_dont_use $::env(SYNTH_DONT_USE)
set reports $build/reports
file mkdir $reports

# Repair before the tree
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100

# Hold the SLVT share under its cap
# Threshold swaps back to LVT take the cells with most slack first; a second repair then sizes without changing thresholds.
if {[cap_slvt $::env(SLVT_FLOW_PCT)]} {
  estimate_parasitics -placement
  repair_timing -setup -skip_pin_swap -skip_vt_swap -repair_tns 100
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report timing
report_worst_slack -max -digits 1 > $reports/7_wns.rpt
report_tns -digits 1 >> $reports/7_wns.rpt
report_worst_slack -min -digits 1 >> $reports/7_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_drv.rpt
source flow/path_groups.tcl
report_design_area > $reports/7_area.rpt
cap_slvt $::env(SLVT_FLOW_PCT)

check_macros
check_supplies
check_constraints
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} result] || $result == 0} {
    stage_fail "$net_name grid check failed: $result"
  }
}
write_stage 7_detail_place
file copy -force $build/7_detail_place.def $build/placed.def
write_verilog $build/7_detail_place.v
