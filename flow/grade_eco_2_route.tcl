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
  # Reconnect each pin so that the router takes the net, past any hold that an earlier change left on the net or its cells
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
  }
  $net setDoNotTouch $net_held
}
puts "routing [llength $changed] changed nets again"
global_route -end_incremental -congestion_report_file $reports/grade_eco_2_congestion.rpt

# Keep the router off the listed areas
# A keepout line of the change list names a layer and a box in um, where the
# router had joined two clock pins below M5. The boxes last for this route alone.
set keepouts {}
set changes [open $::env(GRADE_ECO_CHANGES)]
foreach line [split [read $changes] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] ne "keepout"} continue
  lassign $fields kind layer_name x1 y1 x2 y2
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    stage_fail "no layer $layer_name in '$line'"
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  lappend keepouts [odb::dbObstruction_create $block $layer \
    [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]]
  puts "keepout on $layer_name at $x1 $y1 $x2 $y2"
}
close $changes

# Route in detail
detailed_route -output_drc $reports/grade_eco_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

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

# Keep the neighbours that the router moved, where the change allows it
# With GRADE_ECO_NEIGHBOURS=keep, the moved nets join the change's list of
# rerouted nets instead, for the wiring comparison to take.
set listed [open $reports/grade_eco_1_nets.txt]
set rerouted [read $listed]
close $listed
if {[info exists ::env(GRADE_ECO_NEIGHBOURS)] && $::env(GRADE_ECO_NEIGHBOURS) eq "keep"} {
  set restore [open $reports/grade_eco_2_restore.tcl]
  foreach {all name} [regexp -all -inline -line {^restore_wire \{(\S+)\}} [read $restore]] {
    append rerouted "$name 0\n"
    puts "kept the router's wiring of $name"
  }
  close $restore
} else {
  source $reports/grade_eco_2_restore.tcl
}
set listing [open $reports/grade_eco_2_nets.txt w]
puts -nonewline $listing $rerouted
close $listing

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
