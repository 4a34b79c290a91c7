# Workload power of a stage at TT

set stage $::env(POWER_STAGE)
set out $::env(POWER_DIR)

# Read the kit at TT
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

# Read the stage and the functional constraints
read_db $::env(FLOW_BUILD)/$stage.odb
read_sdc $::env(POWER_SDC)

# Set the parasitics of the stage
# The placed stage has no tree yet, so its clocks stay ideal. A propagated
# clock there would drive every register from the port through one net.
if {$stage eq "10_final"} {
  set_propagated_clock [all_clocks]
  read_spef $::env(FLOW_BUILD)/10_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$stage eq "8_cts"} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
}

# Read the workload activity
puts "reading $::env(POWER_ACTIVITY) under $::env(POWER_SCOPE)"
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
with_output_to_variable annotation {report_activity_annotation}
set annotation_file [open $out/annotation.txt w]
puts $annotation_file $annotation
close $annotation_file

# Count the pins without activity
set annotated 0
set unannotated 0
foreach line [split $annotation "\n"] {
  if {[llength $line] != 2 || ![string is integer -strict [lindex $line 1]]} {
    continue
  }
  if {[lindex $line 0] eq "unannotated"} {
    incr unannotated [lindex $line 1]
  } else {
    incr annotated [lindex $line 1]
  }
}
set pins [expr {$annotated + $unannotated}]
if {$pins == 0} {
  puts "FAIL: no pin count in the annotation report"
  exit 1
}
set missing_pct [expr {100.0 * $unannotated / $pins}]
puts [format "%d of %d pins have no activity (%.2f%%)" $unannotated $pins $missing_pct]

# Report power by group
report_power -digits 4 > $out/power.rpt
set scene [sta::cmd_scene]
set groups {}
foreach {internal switching leakage total} [sta::design_power $scene] {
  lappend groups [expr {$total * 1e3}]
}
lassign $groups total_mw register_mw combinational_mw clock_mw macro_mw
set logic_mw [expr {$clock_mw + $register_mw + $combinational_mw}]

# Write the power of every instance
# An instance counts as clock network where a clock arrives at one of its
# outputs, which takes in the tree's buffers and the clock gates.
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tgroup\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
array set group_sum {clock 0 register 0 combinational 0 macro 0}
foreach cell [get_cells *] {
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  if {$total == 0.0} {
    continue
  }
  set group combinational
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    set group macro
  } elseif {[get_property $cell is_sequential]} {
    set group register
  }
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction==output"] {
    if {$group ne "macro" && [llength [get_property $pin clocks]]} {
      set group clock
    }
  }
  set group_sum($group) [expr {$group_sum($group) + $total * 1e3}]
  puts $table [format "%s\t%s\t%s\t%.6g\t%.6g\t%.6g\t%.6g" [get_full_name $cell] [get_property $cell ref_name] $group \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
close $table
puts [format "instance table: clock %.3f, registers %.3f, combinational %.3f, macros %.3f mW" \
  $group_sum(clock) $group_sum(register) $group_sum(combinational) $group_sum(macro)]

# Fail on a sparse activity file
set line [format "logic_mw=%.3f clock_mw=%.3f register_mw=%.3f combinational_mw=%.3f macro_mw=%.3f total_mw=%.3f missing_pin_pct=%.3f" \
  $logic_mw $clock_mw $register_mw $combinational_mw $macro_mw $total_mw $missing_pct]
puts $line
set missing_limit $::env(POWER_MISSING_PCT)
if {$missing_pct > $missing_limit} {
  puts [format "FAIL: %.2f%% of the pins have no activity, over the limit of %s%%" $missing_pct $missing_limit]
  exit 1
}

# Write the summary
set summary [open $out/summary.txt w]
puts $summary $line
close $summary
puts "PASS: power of $stage in $out/summary.txt"
