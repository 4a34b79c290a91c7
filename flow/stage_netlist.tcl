# Netlist of a stage database

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_db $::env(FLOW_BUILD)/$::env(POWER_STAGE).odb
write_verilog $::env(POWER_NETLIST)
puts "wrote $::env(POWER_NETLIST)"
