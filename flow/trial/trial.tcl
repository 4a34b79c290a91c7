# Abstract trial in a test die

set out $::env(TRIAL_DIR)
file mkdir $out
foreach lef $::env(TRIAL_LEFS) {
  read_lef $lef
}
read_lef $::env(TRIAL_ABSTRACT)

proc trial_fail {message} {
  puts "FAIL trial: $message"
  exit 1
}

# Make the test die
# The block sits near the middle at an origin that is a multiple of 8.64 um,
# so that every track and site of the block falls on the die's own.
set db [ord::get_db]
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip trial_top]
set dbu [$block getDbUnitsPerMicron]
set die_w 622.08
set die_h 311.04
initialize_floorplan -die_area [list 0 0 $die_w $die_h] -core_area [list 2.16 2.16 [expr {$die_w - 2.16}] [expr {$die_h - 2.16}]] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the block
set master [$db findMaster $::env(TRIAL_MACRO)]
if {$master eq "NULL"} {
  trial_fail "no macro $::env(TRIAL_MACRO) in $::env(TRIAL_ABSTRACT)"
}
set block_x 155.52
set block_y 77.76
set inst [odb::dbInst_create $block $master u_block]
$inst setOrigin [expr {round($block_x * $dbu)}] [expr {round($block_y * $dbu)}]
$inst setPlacementStatus FIRM
set bx0 [expr {round($block_x * $dbu)}]
set by0 [expr {round($block_y * $dbu)}]
set bx1 [expr {$bx0 + [$master getWidth]}]
set by1 [expr {$by0 + [$master getHeight]}]
puts "placed u_block ([$master getName], [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um) at $block_x $block_y in a $die_w x $die_h um die"

# Make a net between two die pins
proc make_net {name first first_type second second_type} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  foreach {pin type} [list $first $first_type $second $second_type] {
    set bterm [odb::dbBTerm_create $net $pin]
    $bterm setIoType $type
    $bterm setSigType SIGNAL
  }
  return $net
}

# Add nets that cross the block
# West-to-east nets run on M4 pins and north-to-south nets on M5 pins,
# spread over the block's span, with the far pin 1.5 um along the edge from
# the near one, so that the router picks the layers and tracks over the block.
set crossing_count $::env(TRIAL_CROSSINGS)
set crossing_nets {}
for {set index 0} {$index < $crossing_count} {incr index} {
  set share [expr {($index + 0.5) / $crossing_count}]
  set name [format cross_we_%02d $index]
  make_net $name ${name}_w INPUT ${name}_e OUTPUT
  set y [expr {$block_y + 2.0 + $share * ([$master getHeight] / double($dbu) - 4.0)}]
  place_pin -pin_name ${name}_w -layer M4 -location [list 0.12 $y] -pin_size {0.24 0.024} -force_to_die_boundary
  place_pin -pin_name ${name}_e -layer M4 -location [list [expr {$die_w - 0.12}] [expr {$y + 1.5}]] -pin_size {0.24 0.024} -force_to_die_boundary
  lappend crossing_nets $name

  set name [format cross_ns_%02d $index]
  make_net $name ${name}_n INPUT ${name}_s OUTPUT
  set x [expr {$block_x + 2.0 + $share * ([$master getWidth] / double($dbu) - 4.0)}]
  place_pin -pin_name ${name}_n -layer M5 -location [list $x [expr {$die_h - 0.12}]] -pin_size {0.024 0.24} -force_to_die_boundary
  place_pin -pin_name ${name}_s -layer M5 -location [list [expr {$x + 1.5}] 0.12] -pin_size {0.024 0.24} -force_to_die_boundary
  lappend crossing_nets $name
}

# Add nets to block pins
# Each joins a block pin to a die pin on the same side and layer, a few
# microns along the edge, so that the chip's wire must reach the pin from
# outside the block.
set pin_nets {}
foreach pin_name $::env(TRIAL_BLOCK_PINS) {
  set mterm [$master findMTerm $pin_name]
  if {$mterm eq "NULL"} {
    trial_fail "no pin $pin_name on $::env(TRIAL_MACRO)"
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {($bx0 + ([$box xMin] + [$box xMax]) / 2.0) / $dbu}]
  set y [expr {($by0 + ([$box yMin] + [$box yMax]) / 2.0) / $dbu}]
  set name "pin_[string map {[ _ ] {}} $pin_name]"
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  [$inst findITerm $pin_name] connect $net
  set bterm [odb::dbBTerm_create $net ${name}_die]
  $bterm setIoType [expr {[$mterm getIoType] eq "INPUT" ? "INPUT" : "OUTPUT"}]
  $bterm setSigType SIGNAL
  if {[$box xMin] == 0} {
    place_pin -pin_name ${name}_die -layer $layer -location [list 0.12 [expr {$y + 2.0}]] -pin_size {0.24 0.024} -force_to_die_boundary
  } elseif {[$box xMax] == [$master getWidth]} {
    place_pin -pin_name ${name}_die -layer $layer -location [list [expr {$die_w - 0.12}] [expr {$y - 2.0}]] -pin_size {0.24 0.024} -force_to_die_boundary
  } elseif {[$box yMin] == 0} {
    place_pin -pin_name ${name}_die -layer $layer -location [list [expr {$x + 2.0}] 0.12] -pin_size {0.024 0.24} -force_to_die_boundary
  } else {
    place_pin -pin_name ${name}_die -layer $layer -location [list [expr {$x - 2.0}] [expr {$die_h - 0.12}]] -pin_size {0.024 0.24} -force_to_die_boundary
  }
  dict set pin_nets $name [list $pin_name $layer [expr {$bx0 + [$box xMin]}] [expr {$by0 + [$box yMin]}] [expr {$bx0 + [$box xMax]}] [expr {$by0 + [$box yMax]}]]
}
puts "made [llength $crossing_nets] crossing nets and [dict size $pin_nets] nets to block pins"

# Route
set_routing_layers -signal M2-M7
global_route -guide_file $out/trial.guide -verbose
detailed_route -output_drc $out/trial_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations [drt::detailed_route_num_drvs]
write_def $out/trial.def
write_db $out/trial.odb

# Check the finished wires against the rules once more
# An empty report is the only pass.
drt::check_drc -output_file $out/trial_check_drc.rpt
set check_text [string trim [exec cat $out/trial_check_drc.rpt]]
set check_lines [expr {$check_text eq "" ? 0 : [llength [split $check_text "\n"]]}]

# Measure the wires over the block
# A shape is over the block when it overlaps the block's outline. Crossing
# nets may use only M6 wire on a reserved M6 track, M7 wire on a reserved M7
# track and the V6 via where two reserved tracks meet. A net to a block pin
# may use only its pin's layer, inside the pin.
set offset [expr {round($::env(TRIAL_RESERVED_OFFSET) * $dbu)}]
set pitch [expr {round($::env(TRIAL_RESERVED_PITCH) * $dbu)}]
proc reserved_index {coordinate origin} {
  set step [expr {$coordinate - $origin - $::offset}]
  if {$step % $::pitch} {
    return -1
  }
  return [expr {$step / $::pitch}]
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

set report [open $out/trial.rpt w]
puts $report [format "%-15s %-9s %-10s %-40s %s" net reserved layers tracks "off-track shapes"]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set off_track 0
set detours 0
set unrouted 0
set layer_counts {}
foreach name [concat $crossing_nets [dict keys $pin_nets]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    puts $report [format "%-15s unrouted" $name]
    continue
  }
  set layers {}
  set tracks {}
  set wrong {}
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    if {$x1 <= $bx0 || $x0 >= $bx1 || $y1 <= $by0 || $y0 >= $by1} continue
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer_name [expr {$via eq "NULL" ? "via" : [$via getName]}]
    } else {
      set layer_name [[$shape getTechLayer] getName]
    }
    if {$layer_name ni $layers} {
      lappend layers $layer_name
    }
    dict incr layer_counts $layer_name
    if {[dict exists $pin_nets $name]} {
      lassign [dict get $pin_nets $name] pin_name pin_layer px0 py0 px1 py1
      set x0 [expr {max($x0, $bx0)}]
      set y0 [expr {max($y0, $by0)}]
      set x1 [expr {min($x1, $bx1)}]
      set y1 [expr {min($y1, $by1)}]
      if {$layer_name ne $pin_layer || $x0 < $px0 || $x1 > $px1 || $y0 < $py0 || $y1 > $py1} {
        lappend wrong "$layer_name ($x0 $y0) ($x1 $y1)"
      } elseif {"pin" ni $tracks} {
        lappend tracks pin
      }
      continue
    }
    set row [reserved_index $y $by0]
    set column [reserved_index $x $bx0]
    if {$layer_name eq "M6" && $row >= 0 && $y1 - $y0 == 32} {
      lappend tracks "M6:$row ([microns [expr {$y - $by0}]])"
    } elseif {$layer_name eq "M7" && $column >= 0 && $x1 - $x0 == 32} {
      lappend tracks "M7:$column ([microns [expr {$x - $bx0}]])"
    } elseif {$layer_name eq "VIA67" && $row >= 0 && $column >= 0} {
      lappend tracks "V6:$column/$row"
    } else {
      lappend wrong "$layer_name ($x0 $y0) ($x1 $y1)"
    }
  }
  set reserved [expr {[llength $tracks] ? "yes" : "no"}]
  if {![llength $tracks]} {
    incr detours
  }
  incr off_track [llength $wrong]
  puts $report [format "%-15s %-9s %-10s %-40s %s" $name $reserved [join $layers ,] [join [lsort -unique $tracks] " "] [join $wrong "; "]]
}
close $report
puts [exec cat $out/trial.rpt]
puts "shapes over the block by layer or via: $layer_counts"

set summary "trial: router violations $violations, lines in the rule check report $check_lines, unrouted $unrouted, nets with no shape on a reserved track or pin $detours, shapes over the block off a reserved track or pin $off_track"
if {$violations || $check_lines || $unrouted || $detours || $off_track} {
  trial_fail $summary
}
puts "PASS $summary"
