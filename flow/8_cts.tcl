# Clock tree

set fast_corner 1
source flow/load.tcl
source flow/check_stage.tcl
read_stage 7_detail_place
source flow/padding.tcl
source flow/vt_cap.tcl
set_dont_use $::env(SYNTH_DONT_USE)
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Load the router's repair settings
if {[info exists ::env(PNR_REPAIR_SETTINGS)]} {
  source $::env(PNR_REPAIR_SETTINGS)
}

# Buffer the ports
# Every switching port needs a buffer of its own between the pin and the logic.
buffer_ports -inputs -outputs
detailed_placement

# Price clock wires as M5
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the net
# The tree builder would put the macros on a tree of their own. Their pins are
# hung on buffers of the register tree once it stands.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [$net getName] ne "core_clk"} {
    stage_fail "[$inst getName]/clk is not on core_clk"
  }
  $clock_pin disconnect
  lappend macros $inst
}
puts "took [llength $macros] SRAM clock pins off core_clk"

# Build the trees
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_options [expr {[info exists ::env(PNR_CTS_OPTIONS)] ? $::env(PNR_CTS_OPTIONS) : {}}]

# Size the sink clusters
# CTS_SINK_CLUSTER_SIZE, CTS_SINK_CLUSTER_DIAMETER (um) and CTS_SINK_BUFFERS
# set the leaf clusters and the cells that drive them; empty leaves the tree
# builder's own choice, as the releases before 2.2 have it.
if {[info exists ::env(CTS_SINK_CLUSTER_SIZE)] && $::env(CTS_SINK_CLUSTER_SIZE) ne ""} {
  lappend tree_options -sink_clustering_size $::env(CTS_SINK_CLUSTER_SIZE)
}
if {[info exists ::env(CTS_SINK_CLUSTER_DIAMETER)] && $::env(CTS_SINK_CLUSTER_DIAMETER) ne ""} {
  lappend tree_options -sink_clustering_max_diameter $::env(CTS_SINK_CLUSTER_DIAMETER)
}
if {[info exists ::env(CTS_SINK_BUFFERS)] && $::env(CTS_SINK_BUFFERS) ne ""} {
  lappend tree_options -sink_clustering_buffer $::env(CTS_SINK_BUFFERS)
}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_L {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read clock arrivals
# The value is the mean of the early and late rising arrival at the pin.
proc rise_arrival {pin_name} {
  with_output_to_variable text {report_arrival -scene ss -digits 3 [get_pins $pin_name]}
  if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Read register arrivals of one clock, macros left out
proc register_arrivals {clock} {
  set times {}
  dict for {pin time} [dict get [::clock_arrival::sinks $clock] ss] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} continue
    lappend times $time
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [llength $times]
}

# Upsize heavily loaded small leaf buffers
# Once routed, BUFx4 leaves that drive many registers reach them last of the
# whole tree, although the tree balances them here. With CTS_LEAF_UPSIZE_SINKS
# set, every BUFx4 leaf buffer with at least that many register clock pins
# becomes a BUFx8. A value of 0 leaves the tree as built.
set upsize_sinks [expr {[info exists ::env(CTS_LEAF_UPSIZE_SINKS)] ? $::env(CTS_LEAF_UPSIZE_SINKS) : 0}]
if {$upsize_sinks > 0} {
  set wider [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set upsized 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "BUFx4_ASAP7_75t_L" || ![string match clkbuf_leaf_* [$inst getName]]} continue
    set sinks 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        incr sinks
      }
    }
    if {$sinks < $upsize_sinks} continue
    $inst swapMaster $wider
    incr upsized
  }
  puts "upsized $upsized BUFx4 leaf buffers with $upsize_sinks or more registers to BUFx8"
  detailed_placement
  estimate_parasitics -placement
}

# Delay early gated branches
# A gated branch that the tree balances here can still reach its registers
# well before the rest once routed, because its single level of wide buffers
# is priced differently from the many levels of the free tree. Each entry
# GATE:PS of CTS_LATE_GATES, read from the routed register arrivals, gets a
# buffer ahead of the gate's clock pin, of the size whose delay at this stage
# comes nearest to PS, found by timing each size.
proc gate_registers {gate} {
  set found {}
  set frontier [list [[$gate findITerm GCLK] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]]} {
        lappend frontier [[$inst findITerm Y] getNet]
      } elseif {[$master isSequential] && ![$master isBlock]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [rise_arrival $pin]}]
  }
  expr {$total / [llength $pins]}
}

set ::clock_tree_built 1
set late_gates [expr {[info exists ::env(CTS_LATE_GATES)] ? $::env(CTS_LATE_GATES) : {}}]
set delay_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
foreach entry $late_gates {
  lassign [split $entry :] gate_name offset
  if {![string is double -strict $offset]} {
    stage_fail "CTS_LATE_GATES entry $entry is not GATE:PS"
  }
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    stage_fail "no clock gate $gate_name for CTS_LATE_GATES"
  }
  set behind [gate_registers $gate]
  if {![llength $behind]} {
    stage_fail "no register behind $gate_name"
  }

  # Time a sample of the gate's registers and the mean of the others
  set step [expr {max(1, [llength $behind] / 64)}]
  set sample {}
  for {set index 0} {$index < [llength $behind]} {incr index $step} {
    lappend sample [lindex $behind $index]
  }
  set inside [dict create]
  foreach pin $behind {
    dict set inside [file dirname $pin] 1
  }
  set others {}
  dict for {pin time} [dict get [::clock_arrival::sinks core_clk] ss] {
    set cell [get_cells -of_objects $pin]
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} continue
    if {[dict exists $inside [get_full_name $cell]]} continue
    lappend others $time
  }
  set others_mean [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
  set before [mean_arrival $sample]
  set target [expr {$before + $offset}]

  # Hang the gate's clock pin on a new buffer and try each size
  set clock_pin [$gate findITerm CLK]
  set feed [$clock_pin getNet]
  set base [string map {. _ \\ {} [ _ ] _} $gate_name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_masters 0]] "${base}_clock_delay"]
  set delayed [odb::dbNet_create $block "${base}_clock_delayed"]
  $delayed setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $delayed
  [$buffer findITerm Y] connect $delayed
  [$buffer findITerm A] connect $feed
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  lassign [$gate getLocation] gate_x gate_y
  $buffer setLocation $gate_x $gate_y
  $buffer setPlacementStatus PLACED
  set best ""
  set best_error 1e30
  foreach master_name $delay_masters {
    $buffer swapMaster [[ord::get_db] findMaster $master_name]
    estimate_parasitics -placement
    set mean [mean_arrival $sample]
    puts [format "%s: %s gives its registers %.1f ps, target %.1f ps" $gate_name $master_name $mean $target]
    if {abs($mean - $target) < $best_error} {
      set best_error [expr {abs($mean - $target)}]
      set best $master_name
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  set_dont_touch [get_cells [$buffer getName]]
  puts [format "%s: %d registers at %.1f ps before, %s ahead of the clock pin for %.1f ps later, the other registers at %.1f ps" \
    $gate_name [llength $behind] $before $best $offset $others_mean]
}
if {[llength $late_gates]} {
  detailed_placement
  estimate_parasitics -placement
}

# Collect the ungated buffer outputs of the core tree
lassign [register_arrivals core_clk] core_early core_mean core_late core_sinks
set taps {}
set frontier [list [[$block findBTerm core_clk] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match *_clock_delay [$inst getName]]} continue
    set output [$inst findITerm Y]
    set arrival [rise_arrival [$inst getName]/Y]
    if {$arrival eq ""} continue
    lassign [$inst getLocation] x y
    lappend taps [list [$output getNet] $arrival $x $y]
    lappend frontier [$output getNet]
  }
}
puts [format "core_clk registers: %d, arrival %.1f to %.1f ps, mean %.1f ps; %d ungated tree buffers" \
  $core_sinks $core_early $core_late $core_mean [llength $taps]]

# Hang each SRAM clock pin on its own buffer
# The buffer stands beside the pin. Of the ungated tree buffers near it, the one
# whose output gives the pin the arrival nearest to the register mean less the
# lead drives it, found by timing each one. The lead pays the macros' input hold.
set lead $::env(SRAM_CLOCK_LEAD)
set target [expr {$core_mean - $lead}]
set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set reach [expr {$::env(SRAM_TAP_REACH) * $dbu}]
set sram_taps {}
foreach inst $macros {
  set name [$inst getName]
  set clock_pin [$inst findITerm clk]
  set box [$clock_pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro_box [$inst getBBox]
  set step [expr {2 * $dbu}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set place_x [expr {[$macro_box xMin] - $step}]
  } else {
    set place_x [expr {[$macro_box xMax] + $step}]
  }
  set buffer [odb::dbInst_create $block $sram_buffer "[string map {. _} $name]_clock_buffer"]
  set leaf [odb::dbNet_create $block "[string map {. _} $name]_clock"]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  $clock_pin connect $leaf
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setLocation $place_x $pin_y
  $buffer setPlacementStatus PLACED
  set best ""
  set best_error 1e30
  set tried 0
  foreach tap $taps {
    lassign $tap net arrival x y
    if {abs($x - $place_x) + abs($y - $pin_y) > $reach || $arrival > $target} continue
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set error [expr {abs([rise_arrival $name/clk] - $target)}]
    [$buffer findITerm A] disconnect
    incr tried
    if {$error < $best_error} {
      set best_error $error
      set best $tap
    }
  }
  if {$best eq ""} {
    stage_fail "no tree buffer within $::env(SRAM_TAP_REACH) um of $name/clk arrives before [format %.1f $target] ps"
  }
  [$buffer findITerm A] connect [lindex $best 0]
  puts [format "%s: timed %d taps, took %s" $name $tried [[lindex $best 0] getName]]
  lappend sram_taps [list $name $buffer [[lindex $best 0] getName] [lindex $best 1]]
}

# Legalize the SRAM clock buffers
detailed_placement
estimate_parasitics -placement

# Report the SRAM clock lead
set lead_report [open $reports/8_sram_clock.rpt w]
puts $lead_report [format "core_clk register arrival: mean %.1f ps, %.1f to %.1f ps over %d registers" $core_mean $core_early $core_late $core_sinks]
foreach item $sram_taps {
  lassign $item name buffer tap tap_arrival
  set arrival [rise_arrival $name/clk]
  set line [format "%-16s tap %-28s %.1f ps, clk %.1f ps, lead %.1f ps" $name $tap $tap_arrival $arrival [expr {$core_mean - $arrival}]]
  puts $lead_report $line
  puts $line
  set_dont_touch [get_cells [$buffer getName]]
}
close $lead_report

# Read the constraints again behind the tree
# Port budgets now count from the mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/test_pin_setup.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/8_cts_before_repair.rpt
report_worst_slack -min -digits 1 >> $reports/8_cts_before_repair.rpt
report_tns -digits 1 >> $reports/8_cts_before_repair.rpt

# Repair behind the tree
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_timing -hold -skip_pin_swap -hold_margin $::env(HOLD_MARGIN)
if {[cap_slvt $::env(SLVT_FLOW_PCT)]} {
  estimate_parasitics -placement
  repair_timing -setup -skip_pin_swap -skip_vt_swap -repair_tns 100
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Set clock layers
source flow/clock_layers.tcl

# Clear the upper clock pins of the M5 straps
source flow/clock_pin_clearance.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing and the trees
report_worst_slack -max -digits 1 > $reports/8_wns.rpt
report_tns -digits 1 >> $reports/8_wns.rpt
report_worst_slack -min -digits 1 >> $reports/8_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_drv.rpt
report_clock_skew -digits 1 > $reports/8_skew.rpt
report_clock_skew -hold -digits 1 >> $reports/8_skew.rpt
set tree_report [open $reports/8_clock_tree.rpt w]
foreach clock {core_clk hclk} {
  lassign [register_arrivals $clock] early mean late sinks
  set line [format "%-8s %5d registers, insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" $clock $sinks $early $late $mean [expr {$late - $early}]]
  puts $tree_report $line
  puts $line
}
close $tree_report
with_output_to_variable hold_text {report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1}
set hold_file [open $reports/8_hold_paths.rpt w]
puts $hold_file $hold_text
close $hold_file

# Report the SRAM input paths
set sram_inputs [get_pins -of_objects [get_cells {u_coef*.u_ram u_cost*.u_ram}] -filter "direction == input"]
report_checks -path_delay min -to $sram_inputs -digits 1 > $reports/8_sram_paths.rpt
report_checks -path_delay max -to $sram_inputs -digits 1 >> $reports/8_sram_paths.rpt
source flow/path_groups.tcl
report_design_area > $reports/8_area.rpt
cap_slvt $::env(SLVT_FLOW_PCT)

# Count the test pin buffer trees
foreach port {scan_en test_mode} {
  set frontier [list [[$block findBTerm $port] getNet]]
  set buffers 0
  set widest 0
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        incr buffers
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  puts "$port tree: $buffers buffers and inverters, largest fanout $widest"
}

check_macros
check_supplies
check_tree_constraints
write_stage 8_cts
