# LEF abstract

source flow/check_stage.tcl
read_db $::env(ABSTRACT_SOURCE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Cover a box minus holes with rectangles
# Slabs run between the holes' y edges, and a slab that repeats the one below
# it extends that one's rectangles.
proc cover {box holes} {
  lassign $box x0 y0 x1 y1
  set cuts [list $y0 $y1]
  foreach hole $holes {
    lappend cuts [lindex $hole 1] [lindex $hole 3]
  }
  set cuts [lsort -integer -unique $cuts]
  set rects {}
  set open {}
  foreach ya [lrange $cuts 0 end-1] yb [lrange $cuts 1 end] {
    if {$ya < $y0 || $yb > $y1} continue
    set spans {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hy0 <= $ya && $hy1 >= $yb} {
        lappend spans [list $hx0 $hx1]
      }
    }
    set gaps {}
    set x $x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span sx0 sx1
      if {$sx0 > $x} {
        lappend gaps [list $x $sx0]
      }
      set x [expr {max($x, $sx1)}]
    }
    if {$x < $x1} {
      lappend gaps [list $x $x1]
    }
    set next {}
    foreach gap $gaps {
      if {[dict exists $open $gap]} {
        dict set next $gap [dict get $open $gap]
      } else {
        dict set next $gap $ya
      }
    }
    dict for {gap start} $open {
      if {![dict exists $next $gap]} {
        lappend rects [list [lindex $gap 0] $start [lindex $gap 1] $ya]
      }
    }
    set open $next
  }
  dict for {gap start} $open {
    lappend rects [list [lindex $gap 0] $start [lindex $gap 1] $y1]
  }
  return $rects
}

# Grow a box on each side
proc grow {box left bottom right top} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]
}

proc clip {box} {
  lassign $box x0 y0 x1 y1
  lassign $::die_box d0 e0 d1 e1
  list [expr {max($x0, $d0)}] [expr {max($y0, $e0)}] [expr {min($x1, $d1)}] [expr {min($y1, $e1)}]
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc rect_line {box} {
  lassign $box x0 y0 x1 y1
  return "        RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
}

# Read the reserved tracks
# The flow keeps them as M6 and M7 obstructions that span the die.
set reserved {M6 {} M7 {}}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getName] ni {M6 M7}} continue
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set name [$layer getName]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set spans_die [expr {[$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]}]
  } else {
    set spans_die [expr {[$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]}]
  }
  if {!$spans_die} {
    stage_fail "$name obstruction $rect does not span the die"
  }
  dict lappend reserved $name $rect
}
foreach name {M6 M7} {
  if {![llength [dict get $reserved $name]]} {
    stage_fail "no reserved $name track in $::env(ABSTRACT_SOURCE)"
  }
  puts "read [llength [dict get $reserved $name]] reserved $name tracks"
}

# Read the pins
# A signal pin must touch the die edge, where the chip's wire reaches it on
# its own layer. Its hole in the obstruction keeps the layer's spacing on the
# sides and at the inner end, so that no second wire fits beside it.
set pin_text {}
set holes {}
set straps {}
set bterms [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]]
foreach bterm $bterms {
  set name [$bterm getName]
  set use [$bterm getSigType]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $shapes]} {
    stage_fail "pin $name has no shape"
  }
  append pin_text "  PIN $name\n    DIRECTION [$bterm getIoType] ;\n    USE $use ;\n    PORT\n"
  set last_layer {}
  foreach {layer_name rect} $shapes {
    if {$layer_name ne $last_layer} {
      append pin_text "      LAYER $layer_name ;\n"
      set last_layer $layer_name
    }
    append pin_text "[rect_line $rect]\n"
    if {$use in {POWER GROUND}} {
      dict lappend straps $layer_name $rect
      continue
    }
    set space [[$tech findLayer $layer_name] getSpacing]
    lassign $rect x0 y0 x1 y1
    if {$x0 != [$die xMin] && $x1 != [$die xMax] && $y0 != [$die yMin] && $y1 != [$die yMax]} {
      stage_fail "pin $name at $rect does not touch the die edge"
    }
    dict lappend holes $layer_name [clip [grow $rect $space $space $space $space]]
  }
  append pin_text "    END\n  END $name\n"
}
puts "read [llength $bterms] pins"

# Open bands of the reserved tracks
# Each band is the track's own width plus the layer's spacing on each side.
# V6 gets the band of its cut spacing around the M6 tracks, which odb does
# not keep because the kit gives it in a LEF58 table.
set v6_spacing [expr {round(0.034 * $dbu)}]
foreach name {M6 M7} {
  set space [[$tech findLayer $name] getSpacing]
  foreach rect [dict get $reserved $name] {
    if {$name eq "M6"} {
      dict lappend holes M6 [clip [grow $rect 0 $space 0 $space]]
      dict lappend holes V6 [clip [grow $rect 0 $v6_spacing 0 $v6_spacing]]
    } else {
      dict lappend holes M7 [clip [grow $rect $space 0 $space 0]]
    }
  }
}

# Open columns of the M9 straps
# The clearance is the layer's widest spacing, so that the chip's supply wires
# can run on the straps across the block edge.
set m9 [$tech findLayer M9]
set m9_clearance [$m9 findV55Spacing [$die dx] [$die dy]]
foreach rect [dict get $straps M9] {
  lassign $rect x0 y0 x1 y1
  dict lappend holes M9 [clip [list [expr {$x0 - $m9_clearance}] [$die yMin] [expr {$x1 + $m9_clearance}] [$die yMax]]]
}

# Write the abstract
set obs_text {}
set obs_count 0
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    stage_fail "layer $name is not in the technology"
  }
  # Give the signal layers' obstructions the minimum width, so that the
  # router keeps only the minimum spacing from them at the pins and reserved
  # tracks. The block's wide shapes stand far enough inside for that.
  if {[$layer getType] eq "ROUTING" && $name ni {M8 M9}} {
    append obs_text "    LAYER $name DESIGNRULEWIDTH [microns [$layer getWidth]] ;\n"
  } else {
    append obs_text "    LAYER $name ;\n"
  }
  set layer_holes [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]
  foreach rect [cover $die_box $layer_holes] {
    append obs_text "[rect_line $rect]\n"
    incr obs_count
  }
}

set lef [open $::env(ABSTRACT_LEF) w]
puts $lef "# [$block getName] abstract, written by flow/abstract.tcl from $::env(ABSTRACT_SOURCE)"
puts $lef "# No SYMMETRY: a flipped block would put its M5 pins and reserved M6 tracks off the chip's tracks."
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO [$block getName]"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN [$block getName] 0 0 ;"
puts $lef "  ORIGIN [microns [expr {-[$die xMin]}]] [microns [expr {-[$die yMin]}]] ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
puts -nonewline $lef $pin_text
puts $lef "  OBS"
puts -nonewline $lef $obs_text
puts $lef "  END"
puts $lef "END [$block getName]\n\nEND LIBRARY"
close $lef
puts "wrote $::env(ABSTRACT_LEF) from $::env(ABSTRACT_SOURCE): [llength $bterms] pins, $obs_count obstruction rectangles"
