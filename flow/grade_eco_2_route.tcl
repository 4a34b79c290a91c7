# Release 2.1 route: the changed nets routed again, every other wire kept

source flow/load.tcl
source flow/check_stage.tcl
read_stage grade_eco_1_netlist
set block [ord::get_db_block]
set reports $build/reports

# Time behind the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/test_pin_setup.tcl

# Set signal and clock layers
source flow/clock_layers.tcl

# Read the changed nets
set listing [open $reports/grade_eco_1_nets.txt]
set changed {}
foreach line [split [read $listing] "\n"] {
  if {[llength $line] == 2} {
    lappend changed [lindex $line 0]
  }
}
close $listing
if {![llength $changed]} {
  stage_fail "no changed net in $reports/grade_eco_1_nets.txt"
}

# Remove the wires of the changed nets
# The router loads the wires of every other net and routes the nets left
# without wire, within the guides of the incremental global route.
global_route -start_incremental
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stage_fail "no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "routing [llength $changed] changed nets again"
global_route -end_incremental -congestion_report_file $reports/grade_eco_2_congestion.rpt

# Route in detail
detailed_route -output_drc $reports/grade_eco_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Put back the wiring of every other net
# The router may still clean a patch or move a wire of a neighbour while it
# makes way. Each net outside the change gets its start wiring again, and the
# rule check below must then find the block clean.
proc restore_wire {name segments} {
  set net [$::block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach segment $segments {
    foreach call $segment {
      lassign $call kind a b c d
      switch $kind {
        path { $encoder newPath [$::tech findLayer $a] ROUTED }
        point { $encoder addPoint $a $b }
        rect { $encoder addRect $a $b $c $d }
        via { $encoder addTechVia [$::tech findVia $a] }
      }
    }
  }
  $encoder end
}
set tech [ord::get_db_tech]
write_def $build/grade_eco_2_routed.def
if {[catch {exec python3 flow/restore_wiring.py $::env(GRADE_ECO_START_DEF) $build/grade_eco_2_routed.def \
      $reports/grade_eco_1_nets.txt $reports/grade_eco_2_restore.tcl} message]} {
  puts $message
  stage_fail "cannot compare the wiring with the start"
}
puts $message
source $reports/grade_eco_2_restore.tcl

# Check the wiring and the rules
if {[info exists ::env(PNR_WIRING_CHECK)]} {
  source $::env(PNR_WIRING_CHECK)
}
drt::check_drc -output_file $reports/grade_eco_2_check_drc.rpt
if {[file size $reports/grade_eco_2_check_drc.rpt] > 0} {
  stage_fail "rule violations after the route, see $reports/grade_eco_2_check_drc.rpt"
}

check_macros
check_supplies
write_stage grade_eco_2_route
