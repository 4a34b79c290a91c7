# Reserved M6 and M7 tracks

# Block every fourth track of M6 and M7 over the whole die, so that a quarter of
# them stays free for top-level nets that cross the block. The phase puts the
# reserved tracks between the supply via stacks of the grid.
set reserve_phase $::env(RESERVE_PHASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set reserved 0
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set half [expr {[$layer getWidth] / 2}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set index 0
  foreach track $tracks {
    if {$index % 4 == $reserve_phase} {
      if {[$layer getDirection] eq "HORIZONTAL"} {
        odb::dbObstruction_create $block $layer [$die xMin] [expr {$track - $half}] [$die xMax] [expr {$track + $half}]
      } else {
        odb::dbObstruction_create $block $layer [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [$die yMax]
      }
      incr reserved
    }
    incr index
  }
  puts "reserved [expr {($index + 3 - $reserve_phase) / 4}] of $index $layer_name tracks"
}
