# Final database and timing

source flow/load.tcl
source flow/check_stage.tcl
read_stage 9_stack_eco
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# Time behind the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/test_pin_setup.tcl

# Check the reserved tracks
# The obstructions stay in the routed database, so that the rule check sees them.
set reserved 0
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer ne "NULL" && [$layer getName] in {M6 M7}} {
    incr reserved
  }
}
if {!$reserved} {
  stage_fail "no reserved M6 or M7 track obstruction is left"
}
puts "kept $reserved reserved-track obstructions on M6 and M7"

# Measure clock wire below M5
# Shapes on M1 to M4 of a net above the last buffer level count as wire when
# they are longer than 0.2 um. Shorter ones are the landings of the via stacks
# down to pins, which the rule allows.
source flow/clock_layers.tcl
set dbu [$block getDbUnitsPerMicron]
set stack_limit [expr {round(0.2 * $dbu)}]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set low_nets {}
set low_wire 0
set landing_wire 0
foreach name $upper {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M1 M2 M3 M4}} continue
    set length [expr {max([$shape getDX], [$shape getDY])}]
    if {$length > $stack_limit} {
      set low_wire [expr {$low_wire + $length}]
      if {$name ni $low_nets} {
        lappend low_nets $name
      }
    } else {
      set landing_wire [expr {$landing_wire + $length}]
    }
  }
}
set low_report [open $reports/10_clock_layers.rpt w]
set line [format "clock nets above the last buffer level: %d; with wire below M5: %d, %.2f um; via stack landings %.2f um" \
  [llength $upper] [llength $low_nets] [expr {double($low_wire) / $dbu}] [expr {double($landing_wire) / $dbu}]]
puts $low_report $line
puts $low_report [join $low_nets "\n"]
close $low_report
puts $line

# Write the final layout
# The database and DEF are written before extraction, which drops the router's patches.
write_stage 10_final
write_verilog $build/10_final.v
write_verilog -include_pwr_gnd $build/10_final_pg.v

# Extract and time
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/10_final.spef
read_spef $build/10_final.spef
report_worst_slack -max -digits 1 > $reports/10_wns.rpt
report_tns -digits 1 >> $reports/10_wns.rpt
report_worst_slack -min -digits 1 >> $reports/10_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_drv.rpt
report_clock_skew -digits 1 > $reports/10_skew.rpt
report_clock_skew -hold -digits 1 >> $reports/10_skew.rpt
with_output_to_variable hold_text {report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1}
set hold_file [open $reports/10_hold_paths.rpt w]
puts $hold_file $hold_text
close $hold_file
source flow/path_groups.tcl
report_design_area > $reports/10_area.rpt

# Report the trees and the SRAM clock lead
set tree_report [open $reports/10_clock_tree.rpt w]
foreach clock {core_clk hclk} {
  set times {}
  dict for {pin time} [lindex [::clock_arrival::sinks $clock] 1] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} continue
    lappend times $time
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  set line [format "%-8s %5d registers, insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" $clock [llength $times] $early $late $mean [expr {$late - $early}]]
  puts $tree_report $line
  puts $line
  if {$clock eq "core_clk"} {
    set core_mean $mean
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  with_output_to_variable text {report_arrival -digits 3 [get_pins [$inst getName]/clk]}
  regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late
  set arrival [expr {($early + $late) / 2.0}]
  set line [format "%-16s clk %.1f ps, lead %.1f ps" [$inst getName] $arrival [expr {$core_mean - $arrival}]]
  puts $tree_report $line
  puts $line
}
close $tree_report
set sram_inputs [get_pins -of_objects [get_cells {u_coef*.u_ram u_cost*.u_ram}] -filter "direction == input"]
report_checks -path_delay min -to $sram_inputs -digits 1 > $reports/10_sram_paths.rpt
report_checks -path_delay max -to $sram_inputs -digits 1 >> $reports/10_sram_paths.rpt

check_macros
check_supplies
check_tree_constraints
