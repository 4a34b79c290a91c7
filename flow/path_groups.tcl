# Worst paths by group

set registers [all_registers]
set path_groups [list \
  core_clk_reg2reg [list -from [all_registers -clock core_clk] -to [all_registers -clock core_clk]] \
  hclk_reg2reg [list -from [all_registers -clock hclk] -to [all_registers -clock hclk]] \
  crossing_hclk_to_core [list -from [all_registers -clock hclk] -to [all_registers -clock core_clk]] \
  crossing_core_to_hclk [list -from [all_registers -clock core_clk] -to [all_registers -clock hclk]] \
  in2reg [list -from [all_inputs] -to $registers] \
  reg2out [list -from $registers -to [all_outputs]] \
  in2out [list -from [all_inputs] -to [all_outputs]]]
set summary [open $reports/paths_summary.rpt w]
foreach {group options} $path_groups {
  with_output_to_variable text {report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full -digits 1 -fields {fanout} {*}$options}
  set file [open $reports/paths_$group.rpt w]
  puts $file $text
  close $file
  set slacks {}
  foreach {match slack} [regexp -all -inline {(-?[0-9.]+)\s+slack} $text] {
    lappend slacks $slack
  }
  set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
  puts $summary [format "%-24s worst setup slack %s ps" $group $worst]
  puts [format "%-24s worst setup slack %s ps" $group $worst]
}
close $summary
