# Release reserved M6 and M7 tracks

# Remove the track obstructions before an abstract is written, because a LEF
# would carry them as OBS and block the top level's own wiring.
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer ne "NULL" && [$layer getName] in {M6 M7}} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "released $removed reserved tracks"
