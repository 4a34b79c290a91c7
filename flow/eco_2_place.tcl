# ECO placement: new cells in free sites, no cell of the release moved

source flow/load.tcl
source flow/check_stage.tcl
read_stage eco_1_netlist
source flow/padding.tcl
set block [ord::get_db_block]
set reports $build/reports
set dbu [$block getDbUnitsPerMicron]

# Read the new cells
set added {}
set change [open $reports/eco_1_change.txt]
foreach line [split [read $change] "\n"] {
  set fields [split $line " "]
  if {[lindex $fields 0] eq "added"} {
    dict set added [lindex $fields 1] 1
  }
}
close $change
puts "placing [dict size $added] new cells"

# Fix every cell of the release
set status {}
set origin {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $added $name]} continue
  dict set status $name [$inst getPlacementStatus]
  dict set origin $name [$inst getOrigin]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    $inst setPlacementStatus LOCKED
  }
}

# Move each new cell toward the cells it drives and reads
# The netlist update leaves a new cell beside one neighbour. A few passes of
# averaging over its nets, with the release's cells fixed, bring the count
# toward the packer and the held register toward the read multiplexer. Clock,
# scan enable and other nets of over 16 pins are left out.
for {set pass 0} {$pass < 6} {incr pass} {
  foreach name [dict keys $added] {
    set inst [$block findInst $name]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
      if {[[$iterm getMTerm] getName] in {CLK SE}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set box [[$other getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {!$count} continue
    set box [$inst getBBox]
    $inst setLocation [expr {$sum_x / $count - [$box getDX] / 2}] [expr {$sum_y / $count - [$box getDY] / 2}]
  }
}

# Clear fill around each new cell
# Filler and decap cells within a few sites and a row of a new cell make room
# for it. Each removed cell is listed, so that those whose sites stay free go
# back under their own names once the new cells are placed.
set reach_x [expr {round(2.0 * $dbu)}]
set reach_y [expr {round(0.54 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set fill_rows {}
foreach filler [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$filler getMaster] getName]]} continue
  dict lappend fill_rows [expr {[[$filler getBBox] yMin] / $row_height}] $filler
}
set removed [open $build/eco_removed_fill.txt w]
set cleared 0
foreach name [dict keys $added] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach_x}]
  set x1 [expr {[$box xMax] + $reach_x}]
  set y0 [expr {[$box yMin] - $reach_y}]
  set y1 [expr {[$box yMax] + $reach_y}]
  for {set row [expr {$y0 / $row_height - 1}]} {$row <= $y1 / $row_height + 1} {incr row} {
    if {![dict exists $fill_rows $row]} continue
    set kept {}
    foreach filler [dict get $fill_rows $row] {
      set other [$filler getBBox]
      if {[$other xMax] <= $x0 || [$other xMin] >= $x1 || [$other yMax] <= $y0 || [$other yMin] >= $y1} {
        lappend kept $filler
        continue
      }
      lassign [$filler getOrigin] fx fy
      puts $removed "[$filler getName] [[$filler getMaster] getName] $fx $fy [$filler getOrient] [$other xMin] [$other yMin]"
      odb::dbInst_destroy $filler
      incr cleared
    }
    dict set fill_rows $row $kept
  }
}
close $removed
puts "cleared $cleared filler and decap cells around the new cells"

# Place the new cells
detailed_placement
check_placement -verbose

# Check that no cell of the release moved
set moved 0
dict for {name place} $origin {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[$inst getOrigin] ne $place} {
    incr moved
    puts "moved [$inst getName] from $place to [$inst getOrigin]"
  }
  $inst setPlacementStatus [dict get $status $name]
}
if {$moved} {
  stage_fail "$moved cells of the release moved"
}

# Clock the new flops
source flow/eco_clock.tcl
set new_flops {}
foreach name [dict keys $added] {
  set inst [$block findInst $name]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}

# Find the free-running leaves of each clock
# A leaf is a net whose every sink is the clock pin of a flop, so that new
# wire on it stays at the last buffer level. Free-running ones reach their
# port through buffers alone.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set sinks 0
  set others 0
  set driver ""
  set places {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      if {[dict exists $added [[$iterm getInst] getName]]} continue
      incr sinks
      lappend places [center [$iterm getInst]]
    } else {
      incr others
    }
  }
  if {!$sinks || $others || $driver eq "" || ![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$driver getMaster] getName]]} continue
  set root [clock_root $net]
  if {[lindex $root 0] ne "port"} continue
  dict lappend leaves [lindex $root 1] [list $net $places $sinks]
}
dict for {clock list} $leaves {
  puts "found [llength $list] free-running leaves of $clock"
}

# Time the leaves on the placed wires
# A leaf whose latest register lies within 10 ps of its clock's latest takes
# a new flop only where no other leaf has room, so that new load does not
# delay the registers that set the skew.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set late_leaves {}
dict for {clock list} $leaves {
  set arrivals [lindex [::clock_arrival::sinks $clock] 1]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  foreach leaf $list {
    set net [lindex $leaf 0]
    set times {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins -quiet "[[$iterm getInst] getName]/CLK"]
      if {$pin ne "" && [dict exists $arrivals $pin]} {
        lappend times [dict get $arrivals $pin]
      }
    }
    if {![llength $times] || [tcl::mathfunc::max {*}$times] > $latest - 10.0} {
      dict set late_leaves [$net getName] 1
    }
  }
  set late 0
  foreach leaf $list {
    if {[dict exists $late_leaves [[lindex $leaf 0] getName]]} {
      incr late
    }
  }
  puts [format "%s: latest register arrival %.1f ps, %d of %d leaves within 10 ps of it" $clock $latest $late [llength $list]]
}

# Find each new flop's clock
# The patched netlist clocks every new flop from its port directly, so each
# takes the free-running leaf of that clock that has room and whose nearest
# register lies nearest its legal place, so that the leaf gains little wire. A leaf
# keeps to 24 sinks, the size of the tree's own core_clk leaves, so that its
# delay and the skew stay close to the release's.
set leaf_limit 24
set leaf_added {}
foreach inst $new_flops {
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {[lindex $root 0] ne "port" || ![dict exists $leaves [lindex $root 1]]} {
    stage_fail "new flop [$inst getName] is clocked from $root, not from a free-running clock"
  }
  set clock [lindex $root 1]
  set here [center $inst]
  set best ""
  foreach pass {early any} {
    if {$best ne ""} break
    foreach leaf [dict get $leaves $clock] {
      lassign $leaf net places sinks
      set name [$net getName]
      set count [expr {[dict exists $leaf_added $name] ? [dict get $leaf_added $name] : 0}]
      if {$sinks + $count >= $leaf_limit || ($pass eq "early" && [dict exists $late_leaves $name])} continue
      set gap ""
      foreach place $places {
        set step [distance $here $place]
        if {$gap eq "" || $step < $gap} {
          set gap $step
        }
      }
      if {$best eq "" || $gap < [lindex $best 1]} {
        set best [list $net $gap]
      }
    }
  }
  if {$best eq ""} {
    stage_fail "every free-running leaf of $clock is full"
  }
  lassign $best net gap
  set clk [$inst findITerm CLK]
  $clk disconnect
  $clk connect $net
  dict incr leaf_added [$net getName]
}
set clock_report [open $reports/eco_2_clocks.rpt w]
dict for {clock list} $leaves {
  foreach leaf $list {
    lassign $leaf net places sinks
    set name [$net getName]
    set count [expr {[dict exists $leaf_added $name] ? [dict get $leaf_added $name] : 0}]
    puts $clock_report [format "%-8s %-28s %3d sinks %3d new" $clock $name $sinks $count]
  }
}
close $clock_report
puts "clocked [llength $new_flops] new flops from [dict size $leaf_added] leaves"


# Report how far the new cells went
set report [open $reports/eco_2_place.rpt w]
foreach name [dict keys $added] {
  set inst [$block findInst $name]
  lassign [$inst getOrigin] x y
  puts $report [format "%-56s %-24s %8.3f %8.3f" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report
write_stage eco_2_place
