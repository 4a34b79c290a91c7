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

# Report how far the new cells went
set report [open $reports/eco_2_place.rpt w]
foreach name [dict keys $added] {
  set inst [$block findInst $name]
  lassign [$inst getOrigin] x y
  puts $report [format "%-56s %-24s %8.3f %8.3f" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report
write_stage eco_2_place
