# Placed layout picture

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_BUILD)/7_detail_place.def

# Show cells, macros and pins without the supply mesh and reserved tracks
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -width 1200 {*}$hidden -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} $::env(FLOW_PICTURE)
puts "wrote $::env(FLOW_PICTURE)"
