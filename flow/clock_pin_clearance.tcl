# Keep the pins of the upper clock nets clear of the M5 straps
#
# A pin under an M5 supply strap finds no free M5 track within a pitch of its
# M3 via, so the router lands its via stack with an M4 jog of 0.1 to 0.2 um,
# which rule 5(a) counts as clock wire below M5. Each buffer or clock gate
# with a pin on an upper clock net ($upper, from clock_layers.tcl) whose
# shapes come within CLOCK_PIN_CLEARANCE um of a strap's centre moves by
# whole sites to the nearest place where all such pins are clear, and is held
# there (FIRM) while detailed placement makes room around it.

set clearance [expr {round($::env(CLOCK_PIN_CLEARANCE) * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Centres of the M5 straps
set strap_x {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      if {[$box getDY] < [$box getDX]} continue
      lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set strap_x [lsort -integer -unique $strap_x]
if {![llength $strap_x]} {
  stage_fail "no M5 strap found for the clock pin clearance"
}

# True when any part of a pin's shapes, given as x ranges, lies within the clearance of a strap
proc near_strap {ranges} {
  global strap_x clearance
  foreach range $ranges {
    lassign $range low high
    foreach strap $strap_x {
      if {$strap >= $low - $clearance && $strap <= $high + $clearance} {
        return 1
      }
    }
  }
  return 0
}

# X ranges of a pin's shapes, relative to the instance's origin
# Wide pins have several fingers, and the router may land on any of them.
proc pin_ranges {iterm} {
  set inst [$iterm getInst]
  set width [[$inst getMaster] getWidth]
  set flipped [expr {[$inst getOrient] in {MY R180}}]
  set ranges {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {$flipped} {
        lappend ranges [list [expr {$width - [$box xMax]}] [expr {$width - [$box xMin]}]]
      } else {
        lappend ranges [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $ranges
}

proc shifted {ranges dx} {
  set moved {}
  foreach range $ranges {
    lappend moved [list [expr {[lindex $range 0] + $dx}] [expr {[lindex $range 1] + $dx}]]
  }
  return $moved
}

# Pins of each cell on the upper nets
set upper_pins {}
foreach name $upper {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    dict set upper_pins [$inst getName] [concat [expr {[dict exists $upper_pins [$inst getName]] ? [dict get $upper_pins [$inst getName]] : {}}] [pin_ranges $iterm]]
  }
}

# Legal places: inside a row, clear of fixed cells, macros and placement blockages
set row_spans {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
# Fixed boxes, listed under each row that they cover
set fixed_boxes {}
proc add_fixed {x1 y1 x2 y2} {
  global fixed_boxes row_spans
  foreach row_y [dict keys $row_spans] {
    if {$row_y < $y2 && $row_y + $::row_height > $y1} {
      dict lappend fixed_boxes $row_y [list $x1 $y1 $x2 $y2]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
  set box [$inst getBBox]
  add_fixed [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  add_fixed [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc legal_place {inst x y} {
  global row_spans fixed_boxes
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  if {![dict exists $row_spans $y]} {
    return 0
  }
  set inside 0
  foreach span [dict get $row_spans $y] {
    if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {![dict exists $fixed_boxes $y]} {
    return 1
  }
  foreach box [dict get $fixed_boxes $y] {
    lassign $box x1 y1 x2 y2
    if {$x < $x2 && $x + $width > $x1 && $y < $y2 && $y + $height > $y1} {
      return 0
    }
  }
  return 1
}

# Move the cells with a pin near a strap
set moved 0
set stuck {}
dict for {name ranges} $upper_pins {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  if {![near_strap [shifted $ranges $x]]} continue
  set found ""
  for {set step 1} {$step <= 60 && $found eq ""} {incr step} {
    foreach sign {1 -1} {
      set trial [expr {$x + $sign * $step * $site_width}]
      if {![near_strap [shifted $ranges $trial]] && [legal_place $inst $trial $y]} {
        set found $trial
        break
      }
    }
  }
  if {$found eq ""} {
    set near {}
    foreach strap $strap_x {
      if {abs($strap - $x) < 8000} {
        lappend near $strap
      }
    }
    lappend stuck "$name at $x $y (pins [shifted $ranges $x], straps $near)"
    continue
  }
  $inst setLocation $found $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  add_fixed [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr moved
}
puts "clock pin clearance: [llength $strap_x] M5 straps, [dict size $upper_pins] cells on upper clock nets, moved $moved, [llength $stuck] found no clear place"
# A cell with no clear place stays where it is; the rule check counts any jog that follows.
foreach line $stuck {
  puts "clock pin clearance: no clear place within 60 sites for $line"
}

# Keep clock gates clear of the other pins of a buffering clock net
# A clock gate's CLK pin is an M2 rail across the cell. Where it lies within
# CLOCK_PIN_SEPARATION um of another pin on a net that also feeds buffers,
# the router can join the two on M3 rather than lift each to M5, and rule 5(a)
# counts that link. Such a gate moves by whole sites until it is clear, and
# is held there. A separation of 0 leaves every gate in place.
set separation [expr {[info exists ::env(CLOCK_PIN_SEPARATION)] ? round($::env(CLOCK_PIN_SEPARATION) * $dbu) : 0}]

proc box_gap {first second} {
  set dx [expr {max(0, max([lindex $first 0], [lindex $second 0]) - min([lindex $first 2], [lindex $second 2]))}]
  set dy [expr {max(0, max([lindex $first 1], [lindex $second 1]) - min([lindex $first 3], [lindex $second 3]))}]
  expr {max($dx, $dy)}
}

proc iterm_box {iterm} {
  set box [$iterm getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set separated 0
set crowded {}
if {$separation > 0} {
  foreach name $upper {
    set net [$block findNet $name]
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[[$iterm getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
    if {!$buffered} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match ICG* [[$inst getMaster] getName]] || [$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} continue
      set others {}
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend others [iterm_box $other]
        }
      }
      set own [iterm_box $iterm]
      set close [expr {[llength $others] && [tcl::mathfunc::min {*}[lmap box $others {box_gap $own $box}]] < $separation}]
      if {!$close} continue
      lassign [$inst getLocation] x y
      set ranges [pin_ranges $iterm]
      set found ""
      for {set step 1} {$step <= 120 && $found eq ""} {incr step} {
        foreach sign {1 -1} {
          set dx [expr {$sign * $step * $site_width}]
          set moved_box [list [expr {[lindex $own 0] + $dx}] [lindex $own 1] [expr {[lindex $own 2] + $dx}] [lindex $own 3]]
          if {[tcl::mathfunc::min {*}[lmap box $others {box_gap $moved_box $box}]] < $separation} continue
          if {[near_strap [shifted $ranges [expr {$x + $dx}]]] || ![legal_place $inst [expr {$x + $dx}] $y]} continue
          set found [expr {$x + $dx}]
          break
        }
      }
      if {$found eq ""} {
        lappend crowded "[$inst getName] on $name"
        continue
      }
      $inst setPlacementStatus PLACED
      $inst setLocation $found $y
      $inst setPlacementStatus FIRM
      set box [$inst getBBox]
      add_fixed [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr separated
    }
  }
  puts "clock pin separation: moved $separated clock gates, [llength $crowded] found no clear place"
  foreach line $crowded {
    puts "clock pin separation: no clear place within 120 sites for $line"
  }
}
