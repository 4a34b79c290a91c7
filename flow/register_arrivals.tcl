# Register clock arrivals of the routed block at one corner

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

# Name the clock gate and the leaf buffer above a clock pin
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc branch_of {iterm} {
  set net [$iterm getNet]
  set leaf [driver_of $net]
  set gate "root"
  set levels 0
  set inst $leaf
  while {$inst ne ""} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$inst getName]
      break
    }
    incr levels
    set input [expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : ""}]
    if {$input eq "" || [$input getNet] eq "NULL"} break
    set inst [driver_of [$input getNet]]
  }
  list [expr {$leaf eq "" ? "port" : [$leaf getName]}] $gate $levels
}

# Write one line a register
set out [open $::env(ARRIVAL_REPORT) w]
puts $out "clock\tregister\tarrival_ps\tleaf_buffer\tclock_gate\tbuffers_below_gate\tx_um\ty_um"
set dbu [$block getDbUnitsPerMicron]
foreach clock {core_clk hclk} {
  dict for {pin time} [lindex [::clock_arrival::sinks $clock] 1] {
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $name]
    if {[[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [branch_of $iterm] leaf gate levels
    lassign [$inst getLocation] x y
    puts $out [format "%s\t%s\t%.1f\t%s\t%s\t%d\t%.2f\t%.2f" $clock $name $time $leaf $gate $levels [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
close $out
puts "wrote $::env(ARRIVAL_REPORT)"
