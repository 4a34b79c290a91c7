# ECO route: hold repair on the new paths, changed nets routed again, fill put back

set fast_corner 1
source flow/load.tcl
source flow/check_stage.tcl
read_stage eco_2_place
source flow/padding.tcl
set_dont_use $::env(SYNTH_DONT_USE)
set block [ord::get_db_block]
set reports $build/reports
set dbu [$block getDbUnitsPerMicron]

# Time behind the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/test_pin_setup.tcl

# Set signal and clock layers
source flow/clock_layers.tcl

# Read the new cells
set added {}
set change [open $reports/eco_1_change.txt]
foreach line [split [read $change] "\n"] {
  set fields [split $line " "]
  if {[lindex $fields 0] eq "added"} {
    dict set added [lindex $fields 1] 1
  }
}
close $change

# Hold the release's cells and the nets that do not reach a new cell
# Repair may then buffer only nets of the change, and sizes no cell of the release.
set status {}
set origin {}
set kept_insts {}
set new_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $added $name]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set new_nets [$net getName] 1
      }
    }
    continue
  }
  dict set status $name [$inst getPlacementStatus]
  dict set origin $name [$inst getOrigin]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    $inst setPlacementStatus LOCKED
  }
  if {![[$inst getMaster] isFiller] && ![string match DECAP* [[$inst getMaster] getName]] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend kept_insts $name
  }
}
set_dont_touch [get_cells $kept_insts]
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $new_nets [$net getName]]} continue
  lappend kept_nets [$net getName]
}
set_dont_touch [get_nets $kept_nets]
puts "held [llength $kept_insts] cells and [llength $kept_nets] nets of the release; [dict size $new_nets] nets reach new cells"

# Repair the new paths
# The netlist update leaves new cells at their smallest sizes, and new loads
# on flop outputs such as phase_count's, so slew and setup are repaired before
# hold. Setup keeps a margin for the extracted wires. The new scan hops and
# synchronizer stages are the short paths that set hold at the fast corner,
# so they get the flow's margin.
global_route -start_incremental
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 20 -repair_tns 100
repair_timing -hold -skip_pin_swap -hold_margin $::env(HOLD_MARGIN)
puts "repair added [expr {[llength [$block getInsts]] - $before}] cells"
foreach inst [$block getInsts] {
  if {![dict exists $status [$inst getName]] && ![dict exists $added [$inst getName]]} {
    dict set added [$inst getName] 1
  }
}
detailed_placement
check_placement -verbose

# Check that no cell of the release moved
set moved 0
dict for {name place} $origin {
  set inst [$block findInst $name]
  if {[$inst getOrigin] ne $place} {
    incr moved
    puts "moved $name from $place to [$inst getOrigin]"
  }
  $inst setPlacementStatus [dict get $status $name]
}
if {$moved} {
  stage_fail "$moved cells of the release moved"
}

# Remove the wires of every net that reaches a new cell
set rerouted {}
foreach name [dict keys $added] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set rerouted [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "routing [dict size $rerouted] nets of the change again"
set listing [open $reports/eco_3_rerouted.txt w]
puts $listing [join [dict keys $rerouted] "\n"]
close $listing
global_route -end_incremental -congestion_report_file $reports/eco_3_congestion.rpt

# Put the fill back
# A removed filler or decap whose sites stayed free returns under its own
# name and place; the gaps left beside new cells get new fill.
set row_height [expr {round(0.27 * $dbu)}]
set new_rows {}
foreach name [dict keys $added] {
  set box [[$block findInst $name] getBBox]
  dict lappend new_rows [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax]]
}
set power [$block findNet VDD]
set ground [$block findNet VSS]
proc join_supplies {inst} {
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER { $iterm connect $::power }
      GROUND { $iterm connect $::ground }
    }
  }
}
set returned 0
set displaced [open $reports/eco_3_displaced_fill.txt w]
set fill_list [open $build/eco_removed_fill.txt]
foreach line [split [read $fill_list] "\n"] {
  set fields [split $line " "]
  if {[llength $fields] != 7} continue
  lassign $fields name master_name x y orient left bottom
  set master [[ord::get_db] findMaster $master_name]
  set right [expr {$left + [$master getWidth]}]
  set row [expr {$bottom / $row_height}]
  set free 1
  if {[dict exists $new_rows $row]} {
    foreach span [dict get $new_rows $row] {
      if {[lindex $span 0] < $right && $left < [lindex $span 1]} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    puts $displaced "$name $master_name"
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setOrigin $x $y
  $inst setPlacementStatus PLACED
  join_supplies $inst
  incr returned
}
close $fill_list
close $displaced
set before [llength [$block getInsts]]
set fillers {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
filler_placement $fillers
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      join_supplies $inst
      break
    }
  }
}
puts "returned $returned removed fill cells to their places, added [expr {[llength [$block getInsts]] - $before}] new fill cells"
check_placement -verbose

# Route in detail
detailed_route -output_drc $reports/eco_3_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Check the wiring and the rules
if {[info exists ::env(PNR_WIRING_CHECK)]} {
  source $::env(PNR_WIRING_CHECK)
}
drt::check_drc -output_file $reports/eco_3_check_drc.rpt

check_macros
check_supplies
write_stage eco_3_route
