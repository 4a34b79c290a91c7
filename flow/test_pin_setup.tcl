# Test pin setup paths

# Drop setup on paths from scan_en and test_mode behind the tree. The flow's
# constraints free both pins for hold repair, but time them at the functional
# clock and, into hclk registers, under the one-period crossing bound, which no
# buffer tree of over 9,000 loads meets. The sign-off's functional mode holds
# both pins at 0. Its shift mode times scan_en at 100 MHz and holds test_mode,
# which stays constant through a test.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# Check constraints behind the tree
# An input port without loads reads as an unconstrained endpoint once its delay
# counts from a register's clock pin, so such ports are listed and passed.
proc check_tree_constraints {} {
  with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
  set lines {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning: There *unconstrained endpoint*" $line]} continue
    set port [[ord::get_db_block] findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ![llength [[$port getNet] getITerms]]} {
      puts "unloaded input $name passed"
      continue
    }
    lappend lines $line
  }
  if {[llength $lines]} {
    puts [join [lrange $lines 0 30] "\n"]
    stage_fail "check_setup reports [llength $lines] lines"
  }
  puts "checked constraints: no unconstrained endpoint, unclocked register or loop"
}
