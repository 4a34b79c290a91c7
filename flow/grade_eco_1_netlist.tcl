# Release 2.1 netlist: the change list on release 2.0's routed database

source flow/load.tcl
source flow/check_stage.tcl
read_db $::env(GRADE_ECO_START_DB)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Find an instance by the name the list gives
# The database keeps the bus brackets of register names escaped.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    stage_fail "no instance $name"
  }
  return $inst
}

proc net_name {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "-"
  }
  return [$net getName]
}

# Record the start
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
}
puts "start: [dict size $start_insts] instances, [llength [$block getNets]] nets"

# Apply the pin lines
set changes [open $::env(GRADE_ECO_CHANGES)]
set touched {}
set spares {}
set count 0
foreach line [split [read $changes] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [regexp -all -inline {\S+} $line]
  switch [lindex $fields 0] {
    spare {
      lappend spares [lindex $fields 1]
      find_inst [lindex $fields 1]
    }
    chain {
      if {[llength $fields] != 4} {
        stage_fail "cannot read '$line'"
      }
    }
    reroute {
      if {[llength $fields] != 2 || [$block findNet [lindex $fields 1]] eq "NULL"} {
        stage_fail "cannot read '$line'"
      }
      dict set touched [lindex $fields 1] 1
      puts "[lindex $fields 1]: routed again"
    }
    keepout {
      if {[llength $fields] != 6} {
        stage_fail "cannot read '$line'"
      }
    }
    pin {
      if {[llength $fields] != 5} {
        stage_fail "cannot read '$line'"
      }
      lassign $fields kind inst_name pin old new
      set inst [find_inst $inst_name]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        stage_fail "$inst_name has no pin $pin"
      }
      if {[net_name $iterm] ne $old} {
        stage_fail "$inst_name/$pin is on [net_name $iterm], the list says $old"
      }
      # Lift a hold that an earlier change left on the cell or its nets for this one connection
      set held {}
      foreach object [list $inst [$iterm getNet] [$block findNet $new]] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
          $object setDoNotTouch 0
          lappend held $object
        }
      }
      if {$old ne "-"} {
        dict set touched $old 1
        $iterm disconnect
      }
      if {$new ne "-"} {
        set net [$block findNet $new]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $new]
          puts "made net $new"
        }
        $iterm connect $net
        dict set touched $new 1
      }
      foreach object $held {
        $object setDoNotTouch 1
      }
      puts "$inst_name/$pin: $old -> $new"
      incr count
    }
    default {
      stage_fail "cannot read '$line'"
    }
  }
}
close $changes
if {!$count} {
  stage_fail "the change list has no pin line"
}
puts "applied $count connections on [dict size $touched] nets with [llength $spares] spare cells"

# Check that no cell changed
# A metal-only change keeps every cell, master, place and orientation.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_insts $name]} {
    puts "added $name"
    incr changed
    continue
  }
  if {[dict get $start_insts $name] ne [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]} {
    puts "changed $name"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $start_insts]} {
  stage_fail "$changed cells were added or changed"
}

# Check every touched net
# Each has one driver, or none left at all, in which case it is removed.
set listing [open $reports/grade_eco_1_nets.txt w]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    } else {
      incr drivers
    }
  }
  if {$drivers == 0 && $loads == 0} {
    puts "net $name is left with no pin and is removed"
    odb::dbNet_destroy $net
    continue
  }
  if {$drivers != 1} {
    stage_fail "net $name has $drivers drivers"
  }
  if {$loads == 0} {
    stage_fail "net $name drives nothing"
  }
  puts $listing "$name $loads"
}
close $listing

write_stage grade_eco_1_netlist
