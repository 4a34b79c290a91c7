# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set site_origin [$core xMin]
if {![info exists ::env(SPARE_PATTERN)] || $::env(SPARE_PATTERN) eq ""} {
  stage_fail "SPARE_CLUSTERS is set without SPARE_PATTERN"
}
lassign $::env(SPARE_CLUSTERS) columns grid_rows
set spare_prefix [lindex [split $::env(SPARE_PATTERN) *] 0]
if {![info exists spare_into_routed]} {
  set spare_into_routed 0
}

# Cluster mix, bottom row first
# Each entry is a kind, a master and the tie of its inputs. A padded master
# (five or more signal pins) never ends a row, so that its free site on each
# side lies inside the cluster whatever the placer puts beside it.
set cluster_rows {
  {{inv_0 INVx1 low} {flop_0 SDFHx1 low} {tie_low TIELOx1 {}} {flop_1 SDFHx1 low} {inv_1 INVx1 low}}
  {{nand2_0 NAND2x1 high} {aoi22_0 AOI22x1 high} {tie_high TIEHIx1 {}} {ao22_0 AO22x1 high} {nand2_1 NAND2x1 high}}
  {{nor2_0 NOR2x1 low} {aoi21_0 AOI21x1 high} {oai21_0 OAI21x1 low} {nor2_1 NOR2x1 low}}
}
set row_widths {}
foreach cells $cluster_rows {
  set width 1
  foreach cell $cells {
    set master [$db findMaster "[lindex $cell 1]_ASAP7_75t_L"]
    if {$master eq "NULL"} {
      stage_fail "no master [lindex $cell 1]_ASAP7_75t_L for the spare cells"
    }
    incr width [expr {[$master getWidth] / $site_width + 1}]
  }
  lappend row_widths $width
}

# Find the free sites of every row
# Only macros and taps count as taken, so that the clusters land on the same
# sites before placement and in a placed database.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [expr {([$box xMin] - $site_origin) / $site_width}] \
    [expr {([$box xMax] - $site_origin) / $site_width}]]
}
set taken {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  for {set y [expr {[$box yMin] - [$box yMin] % $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [expr {([$box xMin] - $site_origin) / $site_width}] \
      [expr {([$box xMax] - $site_origin + $site_width - 1) / $site_width}]]
  }
}

proc subtract_spans {spans cuts} {
  foreach cut $cuts {
    lassign $cut cut_start cut_end
    set kept {}
    foreach span $spans {
      lassign $span start end
      if {$cut_end <= $start || $cut_start >= $end} {
        lappend kept $span
        continue
      }
      if {$cut_start > $start} {
        lappend kept [list $start $cut_start]
      }
      if {$cut_end < $end} {
        lappend kept [list $cut_end $end]
      }
    }
    set spans $kept
  }
  return $spans
}

proc intersect_spans {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set start [expr {max([lindex $a 0], [lindex $b 0])}]
      set end [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$start <= $end} {
        lappend result [list $start $end]
      }
    }
  }
  return $result
}

set free {}
dict for {y spans} $segments {
  set cuts [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  dict set free $y [subtract_spans $spans $cuts]
}
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# Choose each cluster's place
# A grid cell gets one cluster at the place nearest its centre where all three
# rows are free. A cell that is less than a quarter rows (the rest macro and
# halo) gets none, so that the narrow strips between macros do not take
# clusters a few microns apart.
set cell_width [expr {double([$core dx]) / $columns}]
set cell_height [expr {double([$core dy]) / $grid_rows}]
set plans {}
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$core xMin] + $column * $cell_width}]
    set x1 [expr {$x0 + $cell_width}]
    set y0 [expr {[$core yMin] + $grid_row * $cell_height}]
    set y1 [expr {$y0 + $cell_height}]
    set site_lo [expr {int(ceil(($x0 - $site_origin) / $site_width))}]
    set site_hi [expr {int(floor(($x1 - $site_origin) / $site_width))}]
    set window [list [list $site_lo $site_hi]]

    # Measure the row share of the cell
    set row_sites 0
    set row_count 0
    dict for {y spans} $segments {
      if {$y < $y0 || $y + $row_height > $y1} continue
      incr row_count
      foreach span [intersect_spans $spans $window] {
        incr row_sites [expr {[lindex $span 1] - [lindex $span 0]}]
      }
    }
    if {!$row_count || $row_sites < 0.25 * $row_count * ($site_hi - $site_lo)} {
      puts "grid cell $column $grid_row: under a quarter rows, no cluster"
      continue
    }

    # Search the base rows
    set target_site [expr {int((($x0 + $x1) / 2.0 - $site_origin) / $site_width)}]
    set target_y [expr {($y0 + $y1) / 2.0}]
    set best ""
    dict for {y spans} $free {
      if {$y < $y0 || $y + 3 * $row_height > $y1} continue
      set centers [list [list $site_lo $site_hi]]
      for {set level 0} {$level < 3} {incr level} {
        set row_y [expr {$y + $level * $row_height}]
        if {![dict exists $free $row_y]} {
          set centers {}
          break
        }
        set width [lindex $row_widths $level]
        set half [expr {$width / 2}]
        set fits {}
        foreach span [intersect_spans [dict get $free $row_y] $window] {
          lassign $span start end
          if {$end - $start >= $width} {
            lappend fits [list [expr {$start + $half}] [expr {$end - $width + $half}]]
          }
        }
        set centers [intersect_spans $centers $fits]
      }
      foreach span $centers {
        set center [expr {min(max($target_site, [lindex $span 0]), [lindex $span 1])}]
        set cost [expr {abs($center - $target_site) * $site_width + abs($y + 1.5 * $row_height - $target_y)}]
        if {$best eq "" || $cost < [lindex $best 2]} {
          set best [list $center $y $cost]
        }
      }
    }
    if {$best eq ""} {
      stage_fail "grid cell $column $grid_row has no three free rows for a spare cluster"
    }
    lappend plans [list "c${column}r${grid_row}" {*}[lrange $best 0 1]]
  }
}

# Create the cells
set power [$block findNet VDD]
set ground [$block findNet VSS]
set spares {}
foreach plan $plans {
  lassign $plan cluster center base_y
  # Name the tie nets apart from the tie cells, because a netlist cannot hold a net and a cell of one name.
  set tie_nets {}
  foreach level {low high} {
    set net [odb::dbNet_create $block "${spare_prefix}${cluster}_$level"]
    dict set tie_nets $level $net
  }
  for {set level 0} {$level < 3} {incr level} {
    set y [expr {$base_y + $level * $row_height}]
    set site [expr {$center - [lindex $row_widths $level] / 2 + 1}]
    foreach cell [lindex $cluster_rows $level] {
      lassign $cell kind master_name tie
      set master [$db findMaster "${master_name}_ASAP7_75t_L"]
      set name "${spare_prefix}${cluster}_$kind"
      if {![string match $::env(SPARE_PATTERN) $name]} {
        stage_fail "spare name $name does not match SPARE_PATTERN $::env(SPARE_PATTERN)"
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation [expr {$site_origin + $site * $site_width}] $y
      $inst setPlacementStatus PLACED
      [$inst findITerm VDD] connect $power
      [$inst findITerm VSS] connect $ground
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        if {$kind eq "tie_low" || $kind eq "tie_high"} {
          $iterm connect [dict get $tie_nets [string range $kind 4 end]]
        } elseif {$pin eq "CLK"} {
          continue
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect [dict get $tie_nets $tie]
        }
      }
      lappend spares [list $inst $cluster $kind]
      incr site [expr {[$master getWidth] / $site_width + 1}]
    }
  }
}
puts "created [llength $spares] spare cells in [llength $plans] clusters of a $columns by $grid_rows grid"

# Clock the spare flops
# Before the tree a spare flop sits on the core clock's port net, and the tree
# builder hangs it on an ungated leaf. In a database with a tree it takes the
# nearest leaf of core_clk that reaches the port through buffers alone.
set flops {}
foreach spare $spares {
  if {[string match flop_* [lindex $spare 2]]} {
    lappend flops [lindex $spare 0]
  }
}
if {!$spare_into_routed} {
  set clock_net [[$block findBTerm core_clk] getNet]
  foreach inst $flops {
    [$inst findITerm CLK] connect $clock_net
  }
  puts "put [llength $flops] spare flops on [$clock_net getName]"
}

# Fit the cells into a placed database
# Fill and decap make way around each cluster. Every other cell is locked, so
# that legalizing moves spare cells alone, and is checked in place afterwards.
if {$spare_into_routed} {
  set reach_x [expr {round(8.0 * $dbu)}]
  set reach_rows 6
  set boxes {}
  foreach plan $plans {
    lassign $plan cluster center base_y
    set x [expr {$site_origin + $center * $site_width}]
    for {set level -$reach_rows} {$level < 3 + $reach_rows} {incr level} {
      dict lappend boxes [expr {$base_y + $level * $row_height}] [list [expr {$x - $reach_x}] [expr {$x + $reach_x}]]
    }
  }
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller] && ![string match DECAP* [$master getName]]} continue
    set box [$inst getBBox]
    if {![dict exists $boxes [$box yMin]]} continue
    foreach span [dict get $boxes [$box yMin]] {
      if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  puts "removed $removed filler and decap cells around the clusters"

  set status {}
  set origin {}
  foreach inst [$block getInsts] {
    if {[string match $::env(SPARE_PATTERN) [$inst getName]]} continue
    dict set status [$inst getName] [$inst getPlacementStatus]
    dict set origin [$inst getName] [$inst getOrigin]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  check_placement -verbose
  set moved 0
  dict for {name place} $origin {
    set inst [$block findInst $name]
    if {[$inst getOrigin] ne $place} {
      incr moved
    }
    $inst setPlacementStatus [dict get $status $name]
  }
  if {$moved} {
    stage_fail "$moved cells of the database moved while the spares were legalized"
  }

  # Take the nearest free-running leaf of core_clk
  # A routed database may hold its nets against repair, so a leaf is released
  # for the connection and held again.
  source flow/eco_clock.tcl
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set sinks {}
    set others 0
    set driver ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend sinks [center [$iterm getInst]]
      } else {
        incr others
      }
    }
    if {![llength $sinks] || $others || $driver eq "" || ![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$driver getMaster] getName]]} continue
    if {[clock_root $net] ne {port core_clk}} continue
    lappend leaves [list $net $sinks]
  }
  puts "found [llength $leaves] free-running leaves of core_clk"

  # Keep a leaf to 24 sinks, the size of the tree's own leaves, so that its delay stays close to the others'.
  set leaf_limit 24
  set leaf_added {}
  foreach inst $flops {
    set here [center $inst]
    set best ""
    foreach leaf $leaves {
      lassign $leaf net sinks
      set count [expr {[dict exists $leaf_added [$net getName]] ? [dict get $leaf_added [$net getName]] : 0}]
      if {[llength $sinks] + $count >= $leaf_limit} continue
      foreach place $sinks {
        set gap [distance $here $place]
        if {$best eq "" || $gap < [lindex $best 1]} {
          set best [list $net $gap]
        }
      }
    }
    if {$best eq ""} {
      stage_fail "no free-running leaf of core_clk has room for [$inst getName]"
    }
    set leaf [lindex $best 0]
    set held [$leaf isDoNotTouch]
    $leaf setDoNotTouch 0
    [$inst findITerm CLK] connect $leaf
    $leaf setDoNotTouch $held
    dict incr leaf_added [$leaf getName]
  }
  puts "clocked [llength $flops] spare flops from [dict size $leaf_added] leaves"
}

# Fix the spares
# The gates, ties and tie nets are kept from repair. The flops stay free,
# because the tree builder cannot reconnect the clock pin of a held cell.
foreach spare $spares {
  lassign $spare inst cluster kind
  $inst setPlacementStatus FIRM
  if {![string match flop_* $kind]} {
    $inst setDoNotTouch 1
  }
}
foreach plan $plans {
  foreach level {low high} {
    [$block findNet "${spare_prefix}[lindex $plan 0]_$level"] setDoNotTouch 1
  }
}

# List the spares
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set listing [open $reports/spare_cells.txt w]
foreach spare $spares {
  lassign $spare inst cluster kind
  lassign [$inst getLocation] x y
  puts $listing [format "%s %s %.3f %.3f %s %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $cluster $kind]
}
close $listing
puts "listed [llength $spares] spare cells in $reports/spare_cells.txt"
