# Supply stack pads

# Lengthen the M6 and M7 pads of every M5 to M8 supply stack along its own
# track up to the layer's minimum area. The single-cut vias leave pads of
# 0.054 by 0.032 um, under the 0.0021875 um2 that the router's checker asks,
# and the router does not patch supply wires. Growing along the track keeps the
# pads off the reserved tracks beside them.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set half_width [expr {round(0.016 * $dbu)}]
set half_length [expr {round(0.036 * $dbu)}]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set pads 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set centers {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [$box getTechVia] eq "NULL" || [[$box getTechVia] getName] ne "VIA67"} continue
      lappend centers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach center $centers {
    lassign $center x y
    odb::dbSBox_create $swire $m6 [expr {$x - $half_length}] [expr {$y - $half_width}] [expr {$x + $half_length}] [expr {$y + $half_width}] STRIPE
    odb::dbSBox_create $swire $m7 [expr {$x - $half_width}] [expr {$y - $half_length}] [expr {$x + $half_width}] [expr {$y + $half_length}] STRIPE
    incr pads
  }
}
puts "lengthened the M6 and M7 pads of $pads supply stacks to [format %.3f [expr {2 * $half_length / double($dbu)}]] um"
