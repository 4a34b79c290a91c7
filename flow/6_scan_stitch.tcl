# Scan stitch by location

source flow/load.tcl
source flow/check_stage.tcl
read_stage 5_global_place

set block [ord::get_db_block]
set max_length $::env(SCAN_MAX_LENGTH)

# Trace a clock pin to its port
# Buffers, inverters and clock gates pass the clock; the walk stops at a port.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Sort scan flops by clock
# Spare flops, named by SPARE_PATTERN, keep their tied scan inputs and stay out of the chains.
set flops {}
set domain_of {}
set spare_pattern [expr {[info exists ::env(SPARE_PATTERN)] ? $::env(SPARE_PATTERN) : ""}]
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {$spare_pattern ne "" && [string match $spare_pattern [$inst getName]]} {
    incr spare_flops
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    stage_fail "no clock port found for [$inst getName]"
  }
  dict lappend flops $clock $inst
  dict set domain_of [$inst getName] $clock
}

# Mark synchronizer first stages
# A flop whose D input cone, within a few gates, holds a flop of another clock,
# or whose D an asynchronous input port (the core reset) drives through
# buffers alone, is taken as a first stage, and no chain may end on one.
set async_ports $::env(SCAN_ASYNC_PORTS)

# True when D is driven by such a port directly or through buffers
proc takes_async_port {inst} {
  global async_ports
  set net [[$inst findITerm D] getNet]
  for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[lsearch -exact $async_ports [$bterm getName]] >= 0} {
        return 1
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc foreign_sources {inst clock depth} {
  global domain_of
  set found 0
  set frontier [list [[$inst findITerm D] getNet]]
  set seen {}
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set source [$other getInst]
        set master [$source getMaster]
        if {[dict exists $domain_of [$source getName]]} {
          if {[dict get $domain_of [$source getName]] ne $clock} {
            return 1
          }
        } elseif {[$master isSequential] && ![$master isBlock]} {
          set source_clock [clock_source [$source findITerm CLK]]
          if {$source_clock ne "" && $source_clock ne $clock} {
            return 1
          }
        } elseif {![$master isSequential]} {
          foreach input [$source getITerms] {
            if {[$input isInputSignal]} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}
set first_stages {}
dict for {clock insts} $flops {
  foreach inst $insts {
    if {[takes_async_port $inst] || [foreign_sources $inst $clock 4]} {
      dict set first_stages [$inst getName] 1
    }
  }
}
puts "found [dict size $first_stages] synchronizer first stages"
if {$spare_pattern ne ""} {
  puts "left $spare_flops spare flops matching $spare_pattern out of the chains"
}

# Assign chains to clocks
# The highest chains shift on hclk, as the constraints say.
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set chains_of {}
for {set index 0} {$index < $chain_count} {incr index} {
  if {$index >= $chain_count - $::env(SCAN_FABRIC_COUNT)} {
    dict lappend chains_of hclk $index
  } else {
    dict lappend chains_of core_clk $index
  }
}
dict for {clock insts} $flops {
  if {![dict exists $chains_of $clock]} {
    stage_fail "no chain is assigned to clock $clock"
  }
}

# Order each clock's flops into strips and snakes
proc flop_x {inst} { lindex [$inst getLocation] 0 }
proc flop_y {inst} { lindex [$inst getLocation] 1 }
set dbu [$block getDbUnitsPerMicron]
set band [expr {int(10.0 * $dbu)}]
set record {}
dict for {clock insts} $flops {
  set indexes [dict get $chains_of $clock]
  set count [llength $indexes]
  set total [llength $insts]
  set length [expr {($total + $count - 1) / $count}]
  if {$length > $max_length} {
    stage_fail "$total flops on $clock need [expr {($total + $max_length - 1) / $max_length}] chains, $count are assigned"
  }
  set by_x [lsort -integer -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} $insts]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {($chain * $total) / $count}]
    set last [expr {(($chain + 1) * $total) / $count - 1}]
    set strip [lrange $by_x $first $last]

    # Snake up the west half of the strip and down the east half, so that the chain starts and ends near the south edge.
    set middle [expr {([flop_x [lindex $strip 0]] + [flop_x [lindex $strip end]]) / 2}]
    set west {}
    set east {}
    foreach inst $strip {
      if {[flop_x $inst] <= $middle} {
        lappend west $inst
      } else {
        lappend east $inst
      }
    }
    set ordered {}
    foreach {half direction} [list $west 1 $east -1] {
      set keyed {}
      foreach inst $half {
        set row [expr {[flop_y $inst] / $band}]
        set x [flop_x $inst]
        if {$row % 2} {
          set x [expr {-$x}]
        }
        lappend keyed [list [expr {$direction * $row}] $x $inst]
      }
      foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
      }
    }

    # Move a first stage off the end of the chain
    set end [expr {[llength $ordered] - 1}]
    if {[dict exists $first_stages [[lindex $ordered $end] getName]]} {
      set spot [expr {$end - 1}]
      while {$spot >= 0 && [dict exists $first_stages [[lindex $ordered $spot] getName]]} {
        incr spot -1
      }
      if {$spot < 0} {
        stage_fail "chain [lindex $indexes $chain] holds only synchronizer first stages"
      }
      set keep [lindex $ordered $spot]
      set ordered [lreplace $ordered $spot $spot]
      lappend ordered $keep
    }
    dict set record [lindex $indexes $chain] [list $clock $ordered]
  }
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Stitch
# The scan flops have only QN, so every hop inverts and the chain output is the
# true or complement value of the last flop, as the shift test expects.
set chains_json {}
dict for {index entry} $record {
  lassign $entry clock ordered
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $in_net
  }
  set previous $in_net
  foreach inst $ordered {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      stage_fail "[$inst getName]/SI is already connected"
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Free the tied-low scan output and drive it from the last flop
  set out_net [$scan_out getNet]
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        set used 0
        foreach other [$tie getITerms] {
          if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
    }
    $scan_out disconnect
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
  }
  $scan_out connect $previous
  set names [lmap inst $ordered {json_string [$inst getName]}]
  lappend chains_json [format {{"index": %d, "clock": "%s", "length": %d, "flops": [%s]}} \
    $index $clock [llength $ordered] [join $names {, }]]
  puts "chain $index on $clock: [llength $ordered] flops"
}

# Check every scan flop is on a chain
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    stage_fail "[$inst getName] is on no chain"
  }
}

set out [open $build/6_scan_chains.json w]
puts $out "{\"max_length\": $max_length, \"first_stages\": \[[join [lmap name [dict keys $first_stages] {json_string $name}] {, }]\],"
puts $out " \"chains\": \[\n  [join $chains_json ",\n  "]\n\]}"
close $out

# Buffer the test enables and the new scan nets
source flow/padding.tcl
set_dont_use $::env(SYNTH_DONT_USE)
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_design
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  puts "$port drives [llength [$net getITerms]] pins after buffering"
}

check_macros
check_supplies
check_constraints
write_stage 6_scan_stitch
write_verilog $build/6_scan_stitch.v
