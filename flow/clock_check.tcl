# Clock skew and clock pin slew at the registers of the routed block, at one corner

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_BUILD)/10_final.odb
set ::clock_tree_built 1
read_sdc $::env(CORNER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_BUILD)/10_final.spef
set block [ord::get_db_block]
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set slew_limit $::env(CLOCK_SLEW_LIMIT)

# Read the arrival and slew at every register clock pin
# Clock gates and macros are not registers here.
set worst_slew 0.0
set worst_slew_pin ""
foreach clock {core_clk hclk} {
  dict for {pin time} [lindex [::clock_arrival::sinks $clock] 1] {
    set name [get_full_name [get_cells -of_objects $pin]]
    set master [[$block findInst $name] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set arrival($name) $time
    set domain($name) $clock
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
  }
}
puts [format "registers: %d" [array size arrival]]

# Compare each register with the registers that launch into it
set worst_skew 0.0
set worst_pair ""
set pairs 0
foreach name [array names arrival] {
  set inst [$block findInst $name]
  set data_pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D SI}} {
      lappend data_pins [get_pins "$name/[[$iterm getMTerm] getName]"]
    }
  }
  if {![llength $data_pins]} continue
  foreach start [get_fanin -to $data_pins -startpoints_only -trace_arcs enabled] {
    set from [get_full_name [get_cells -of_objects $start]]
    if {![info exists arrival($from)] || $domain($from) ne $domain($name)} continue
    incr pairs
    set skew [expr {abs($arrival($name) - $arrival($from))}]
    if {$skew > $worst_skew} {
      set worst_skew $skew
      set worst_pair "$from -> $name"
    }
  }
}

# Judge both against their limits
puts [format "register pairs joined by a path: %d" $pairs]
puts [format "worst skew %.1f ps (%s), limit %.1f ps" $worst_skew $worst_pair $skew_limit]
puts [format "worst clock pin slew %.1f ps (%s), limit %.1f ps" $worst_slew $worst_slew_pin $slew_limit]
if {$pairs == 0} {
  puts "FAIL clock check: no register pair found"
  exit 1
}
if {$worst_skew > $skew_limit || $worst_slew > $slew_limit} {
  puts "FAIL clock check: over a limit"
  exit 1
}
puts "PASS clock check"
