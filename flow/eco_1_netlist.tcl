# ECO netlist: the patched logic on release 1.0's routed database

source flow/load.tcl
source flow/check_stage.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set dbu [$block getDbUnitsPerMicron]

# Record the release's cells
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [[$inst getMaster] getName]
}
puts "start: [dict size $start] instances"

# Take on the target netlist
source $::env(PNR_ECO_NETLIST)

# Keep the input buffers between ports and logic
# The target netlist ties new gates to input ports directly. Each such load
# moves behind the buffer that the release put on that port.
set moved_loads 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set buffered ""
  set direct {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $start [$inst getName]]} {
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set buffered [[$inst findITerm Y] getNet]
      }
    } else {
      lappend direct $iterm
    }
  }
  if {$buffered eq "" || ![llength $direct]} continue
  foreach iterm $direct {
    $iterm disconnect
    $iterm connect $buffered
    incr moved_loads
  }
}
puts "moved $moved_loads new loads of input ports behind the ports' buffers"

# Sort new and removed cells
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    lappend added $inst
  }
}
set removed {}
dict for {name master} $start {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed [list $name $master]
  }
}
set new_flops [lsearch -all -inline -glob -index end [lmap inst $added {list $inst [[$inst getMaster] getName]}] DFF*]
set new_flops [lmap item $new_flops {lindex $item 0}]
puts "netlist change: [llength $added] cells added, [llength $removed] removed, [llength $new_flops] of the added are flops"
if {![llength $new_flops]} {
  stage_fail "the target netlist adds no flop"
}

source flow/eco_clock.tcl

# Find each new flop's clock
# The patched netlist clocks every new flop from its port directly. The
# placement stage gives each its leaf, once the flop has its place.
set clock_of {}
foreach inst $new_flops {
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {[lindex $root 0] ne "port"} {
    stage_fail "new flop [$inst getName] is clocked from $root, not from a port"
  }
  dict set clock_of [$inst getName] [lindex $root 1]
}

# Swap the new flops for scan flops
proc scan_twin {name} {
  if {![regexp {^DFF(H|L)QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> edge size suffix]} {
    return ""
  }
  return "SDF$edge$size\_$suffix"
}

set db [ord::get_db]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops [list $inst [center $inst]]
  }
}
set swapped {}
foreach inst $new_flops {
  set name [$inst getName]
  set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
  if {$twin eq "NULL"} {
    stage_fail "no scan twin for [$inst getName]"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set origin [$inst getOrigin]
  set here [center $inst]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  $scan setOrigin {*}$origin
  $scan setPlacementStatus PLACED
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }

  # Take scan_en from the nearest scan flop of the release
  set best ""
  foreach item $scan_flops {
    lassign $item other place
    set gap [distance $here $place]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $other $gap]
    }
  }
  [$scan findITerm SE] connect [[[lindex $best 0] findITerm SE] getNet]
  lappend swapped $scan
}
puts "swapped [llength $swapped] new flops for scan flops"

# Mark synchronizer first stages
# A new flop whose D input cone, within a few gates, holds a flop of the other
# clock is one.
proc foreign_source {inst clock depth} {
  set frontier [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set source [$iterm getInst]
        set master [$source getMaster]
        if {[$master isSequential] && ![$master isBlock]} {
          set port [clock_port [[$source findITerm CLK] getNet]]
          if {$port ne "" && $port ne $clock} {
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
set new_first {}
foreach inst $swapped {
  if {[foreign_source $inst [dict get $clock_of [$inst getName]] 4]} {
    lappend new_first [$inst getName]
  }
}
puts "found [llength $new_first] new synchronizer first stages"

# Read the release's chains
set chain_file [open $::env(ECO_START_CHAINS)]
set new_chains {}
set start_first {}
foreach line [split [read $chain_file] "\n"] {
  set space [string first " " $line]
  if {$space < 0} continue
  set key [string range $line 0 [expr {$space - 1}]]
  set value [string range $line [expr {$space + 1}] end]
  switch $key {
    max {
      set max_length $value
    }
    first {
      lappend start_first $value
    }
    chain {
      lassign $value index clock
      dict set new_chains $index [dict create index $index clock $clock flops {}]
    }
    flop {
      dict with new_chains $index {
        lappend flops $value
      }
    }
  }
}
close $chain_file
puts "read [dict size $new_chains] chains of the release"

# Insert each clock's new flops as one segment
# The segment runs from flop to nearest flop, and goes into the link of a
# chain of its clock whose ends lie nearest the segment's ends. The flop after
# the link takes the segment's last output, and the segment's first flop the
# net that the link had, hold buffers included.
foreach clock [lsort -unique [dict values $clock_of]] {
  set members {}
  foreach inst $swapped {
    if {[dict get $clock_of [$inst getName]] eq $clock} {
      lappend members $inst
    }
  }
  set ordered [list [lindex [lsort -integer -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $members] 0]]
  set left [lrange [lsort -integer -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $members] 1 end]
  while {[llength $left]} {
    set here [center [lindex $ordered end]]
    set best 0
    set best_gap ""
    for {set index 0} {$index < [llength $left]} {incr index} {
      set gap [distance $here [center [lindex $left $index]]]
      if {$best_gap eq "" || $gap < $best_gap} {
        set best $index
        set best_gap $gap
      }
    }
    lappend ordered [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  set head [center [lindex $ordered 0]]
  set tail [center [lindex $ordered end]]

  set best ""
  dict for {index chain} $new_chains {
    if {[dict get $chain clock] ne $clock} continue
    set flops [dict get $chain flops]
    if {[llength $flops] + [llength $ordered] > $max_length} continue
    for {set position 1} {$position < [llength $flops]} {incr position} {
      set before [$block findInst [lindex $flops [expr {$position - 1}]]]
      set after [$block findInst [lindex $flops $position]]
      set gap [expr {[distance [center $before] $head] + [distance $tail [center $after]]}]
      if {$best eq "" || $gap < [lindex $best 2]} {
        set best [list $index $position $gap]
      }
    }
  }
  if {$best eq ""} {
    stage_fail "no chain of $clock has room for [llength $ordered] flops"
  }
  lassign $best index position gap
  set chain [dict get $new_chains $index]
  set flops [dict get $chain flops]
  set after [$block findInst [lindex $flops $position]]
  set link [[$after findITerm SI] getNet]
  [$after findITerm SI] disconnect
  set previous $link
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  [$after findITerm SI] connect $previous
  set flops [linsert $flops $position {*}[lmap inst $ordered {$inst getName}]]
  dict set chain flops $flops
  dict set chain length [llength $flops]
  dict set new_chains $index $chain
  puts [format "chain %d on %s: %d new flops at position %d, %d flops, link %.1f um" $index $clock [llength $ordered] $position [llength $flops] [expr {double($gap) / $dbu}]]
}

# Write the chain list
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set first_stages [concat $start_first $new_first]
set chains_json {}
dict for {index chain} $new_chains {
  set names [lmap name [dict get $chain flops] {json_string $name}]
  lappend chains_json [format {{"index": %d, "clock": "%s", "length": %d, "flops": [%s]}} \
    $index [dict get $chain clock] [llength [dict get $chain flops]] [join $names {, }]]
}
set out [open $build/6_scan_chains.json w]
puts $out "{\"max_length\": $max_length, \"first_stages\": \[[join [lmap name $first_stages {json_string $name}] {, }]\],"
puts $out " \"chains\": \[\n  [join $chains_json ",\n  "]\n\]}"
close $out

# Check every scan flop is on a chain
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    stage_fail "[$inst getName] is on no chain"
  }
}

# List the change
set change [open $reports/eco_1_change.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    puts $change "added [$inst getName] [[$inst getMaster] getName]"
  }
}
foreach item $removed {
  puts $change "removed [join $item]"
}
close $change

# Join supplies of the new scan flops
set power [$block findNet VDD]
set ground [$block findNet VSS]
foreach inst $swapped {
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER { $iterm connect $power }
      GROUND { $iterm connect $ground }
    }
  }
}
check_supplies
write_stage eco_1_netlist
