# Routed layout picture

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_BUILD)/10_final.def

# Show signal and clock wiring without the supply mesh
save_image -width 1200 -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} $::env(FLOW_PICTURE)
puts "wrote $::env(FLOW_PICTURE)"
