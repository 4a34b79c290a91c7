# Stage checks

proc stage_fail {message} {
  puts "FAIL $::env(FLOW_STAGE): $message"
  exit 1
}

# Check macros
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      stage_fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      stage_fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      stage_fail "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        stage_fail "macro $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} {
    stage_fail "no macros found"
  }
  puts "checked [expr {[llength $boxes] / 2}] macros: fixed, inside the core, on grid, apart"
}

# Check supply pins
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  set joined 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        }
      } else {
        incr joined
      }
    }
  }
  if {$open} {
    stage_fail "$open supply pins are not on a supply net"
  }
  puts "checked $joined supply pins: all on supply nets"
}

# Check timing constraints
proc check_constraints {} {
  with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
  set lines [lsearch -all -inline -not -regexp [split $report "\n"] {^\s*$}]
  if {[llength $lines]} {
    puts [join [lrange $lines 0 30] "\n"]
    stage_fail "check_setup reports [llength $lines] lines"
  }
  puts "checked constraints: no unconstrained endpoint, unclocked register or loop"
}
