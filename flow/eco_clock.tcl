# Clock tree queries of the ECO

# Trace a clock pin to its port or gate
# Buffers and inverters pass the clock. The walk returns the port, or the
# clock gate's name where a gate comes first.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [list gate [$inst getName]]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set root [clock_root $net]
    if {[lindex $root 0] ne "gate"} {
      return [lindex $root 1]
    }
    set net [[[[ord::get_db_block] findInst [lindex $root 1]] findITerm CLK] getNet]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

