# Power grid

source flow/load.tcl
source flow/check_stage.tcl
read_stage 2_floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# Find the middle free track of each reserved group
proc middle_free_track {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set first [expr {double([lindex $tracks 0]) / $dbu}]
  set pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
  list [expr {$first + (($::env(RESERVE_PHASE) + 2) % 4) * $pitch}] [expr {4 * $pitch}]
}
lassign [middle_free_track M7] free_x group_x
lassign [middle_free_track M6] free_y group_y

# Join supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre M5 and M8 straps on middle free tracks
# Their pitches are whole multiples of the reserved group, so every M5 to M8
# crossing lies between reserved M6 and M7 tracks.
set m5_pitch [expr {42 * $group_x}]
set m5_first [expr {$free_x + ceil(($core_x + 1.0 - $free_x) / $group_x) * $group_x}]
set m8_pitch [expr {40 * $group_y}]
set m8_first [expr {$free_y + ceil(($core_y + 1.0 - $free_y) / $group_y) * $group_y}]

# Rails, straps and mesh
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -pitch $m5_pitch -offset [expr {$m5_first - $core_x}]
add_pdn_stripe -grid core_grid -layer M8 -width 0.8 -pitch $m8_pitch -offset [expr {$m8_first - $core_y}]
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# Reach macro pins
define_pdn_grid -name macro_grid -macro -default -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macro_grid -layers {M4 M5}

# Build without trimming
# The M5 to M8 stacks are added below, so the grid must not drop the upper mesh as floating first.
pdngen -skip_trim

# Stack M5 to M8
# The stacks use the single-cut vias, whose M6 and M7 pads are one track wide,
# and stand only on middle free tracks, never on a reserved one.
set stack_vias [lmap name {VIA56 VIA67 VIA78} {$tech findVia $name}]
set m8_via_half [expr {0.020 + 0.002}]
set stacks 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps_m5 {}
  set straps_m8 {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M5"} {
        lappend straps_m5 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {$layer eq "M8"} {
        lappend straps_m8 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set swire [lindex [$net getSWires] 0]
  foreach m5 $straps_m5 {
    lassign $m5 x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    foreach m8 $straps_m8 {
      lassign $m8 u0 v0 u1 v1
      if {$x < $u0 || $x > $u1} continue
      set middle [expr {($v0 + $v1) / 2}]
      foreach shift {-1 0 1} {
        set y [expr {$middle + round($shift * $group_y * $dbu)}]
        if {$y - $m8_via_half * $dbu < $v0 || $y + $m8_via_half * $dbu > $v1 || $y < $y0 || $y > $y1} continue
        foreach via $stack_vias {
          odb::dbSBox_create $swire $via $x $y STRIPE
        }
        incr stacks
      }
    }
  }
}
puts "M5 straps from x [format %.3f $m5_first] um every $m5_pitch um, M8 straps from y [format %.3f $m8_first] um every $m8_pitch um, $stacks M5 to M8 stacks"

# Check the grid
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} result] || $result == 0} {
    stage_fail "$net_name grid check failed: $result"
  }
}
check_supplies
write_stage 3_pdn
