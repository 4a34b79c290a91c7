# Clock net layers

# Route every clock net above the last buffer level on M5 to M7. Leaf nets,
# which reach the clock pins of registers and macros, keep the signal range so
# that they can drop to the pins.
set block [ord::get_db_block]
set frontier {}
foreach port {core_clk hclk} {
  lappend frontier [[$block findBTerm $port] getNet]
}

# Walk the tree from the clock ports through buffers, inverters and clock gates
set upper {}
set leaves 0
set seen {}
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set leaf 0
  set next {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match ICG* $name] || [regexp {^(BUF|INV|HB|CKINV|CKBUF)} $name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend next [$output getNet]
        }
      }
    } elseif {[$master isBlock] || [$master isSequential]} {
      set leaf 1
    }
  }
  if {$leaf} {
    incr leaves
  } else {
    lappend upper [$net getName]
  }
  set frontier [concat $frontier $next]
}
set_routing_layers -signal M2-M7 -clock M5-M7

# Hold the upper nets by name
# The clock layer range alone leaves nets into clock gates on the signal
# layers, because the router counts a gate's clock pin as a sink.
if {[info exists ::env(PNR_NET_LAYERS)]} {
  source $::env(PNR_NET_LAYERS)
}
file mkdir $build/reports
set out [open $build/reports/clock_upper_nets.txt w]
puts $out [join $upper "\n"]
close $out
puts "clock nets: [llength $upper] above the last buffer level on M5 to M7, $leaves leaf nets"
