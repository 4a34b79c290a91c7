# Via stacks of the upper clock nets, an ECO on the routed database

source flow/load.tcl
source flow/check_stage.tcl
set reports $build/reports
file mkdir $reports

# Move the M5 risers that the router set beside a free track
# stack_eco.py rewrites the routed DEF; only the wiring of the upper clock
# nets changes, and the netlist and placement stay as routed.
set moved_def $build/9_stack_eco_in.def
set options [expr {[info exists ::env(STACK_ECO_JUNCTIONS)] && $::env(STACK_ECO_JUNCTIONS) ? {--junctions} : {}}]
if {[catch {exec python3 flow/stack_eco.py {*}$options $build/9_route.def $build/reports/clock_upper_nets.txt $moved_def $reports/9_stack_eco.rpt} result]} {
  stage_fail "stack_eco.py: $result"
}
puts $result
read_def $moved_def

# The router's own check, and the wiring
drt::check_drc -output_file $reports/9_stack_eco_drc.rpt
if {[file size $reports/9_stack_eco_drc.rpt] > 0} {
  stage_fail "the router's check reports violations after the ECO: see $reports/9_stack_eco_drc.rpt"
}
puts "router check after the ECO: no violation"
if {[info exists ::env(PNR_WIRING_CHECK)]} {
  source $::env(PNR_WIRING_CHECK)
}

check_macros
check_supplies
write_stage 9_stack_eco
