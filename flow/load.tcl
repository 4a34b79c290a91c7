# Libraries and stage database

set build $::env(FLOW_BUILD)

# Read the kit
# A stage that sets fast_corner times and repairs the slow and fast corners together.
if {[info exists ::fast_corner] && $::fast_corner} {
  define_corners ss ff
}
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
if {[info exists ::fast_corner] && $::fast_corner} {
  foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(FLOW_FF_LIBS) {
    read_liberty -corner ff $lib
  }
} else {
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
}

proc read_stage {name} {
  read_db $::build/$name.odb
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc write_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
  puts "wrote $::build/$name.odb and $name.def"
}
