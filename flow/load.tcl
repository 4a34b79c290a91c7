# Libraries and stage database

set build $::env(FLOW_BUILD)

# Read the kit
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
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
