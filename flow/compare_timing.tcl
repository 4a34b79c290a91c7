# Endpoint slack, traced paths and clock pin slew of one layout at one corner

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)
set out $::env(TIMING_OUT)

# List every endpoint's worst setup and hold slack
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 1 > $out.hold
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 1 > $out.setup

# Trace the hold paths asked for
if {[info exists ::env(TIMING_TRACE)] && [file exists $::env(TIMING_TRACE)]} {
  set trace [open $::env(TIMING_TRACE)]
  set traced [open $out.traced w]
  foreach name [split [read $trace] "\n"] {
    if {$name eq ""} continue
    set pattern [string map {[ \\[ ] \\]} $name]
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
      set pins [get_ports -quiet $pattern]
    }
    if {![llength $pins]} {
      puts $traced "endpoint $name is not in this layout"
      continue
    }
    with_output_to_variable text {report_checks -path_delay min -to $pins -format full_clock_expanded -digits 1}
    puts $traced $text
  }
  close $trace
  close $traced
}

# Report the clock pin slew on the leaves of the spare flops in the change list
set block [ord::get_db_block]
set changes [open $::env(TIMING_CHANGES)]
set slews [open $out.clock_slew w]
foreach line [split [read $changes] "\n"] {
  if {[lindex $line 0] ne "chain"} continue
  set inst [$block findInst [lindex $line 1]]
  set leaf [[$inst findITerm CLK] getNet]
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts $slews [format "%s %s %.1f" [$leaf getName] $name [get_property [get_pins $name] slew_max]]
  }
}
close $changes
close $slews
puts "wrote $out.hold, $out.setup and $out.clock_slew"
