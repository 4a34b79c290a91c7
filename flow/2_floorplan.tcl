# Floorplan

source flow/load.tcl
source flow/check_stage.tcl
source $build/2_plan.tcl

# Read the netlist
read_verilog $build/synth/synth.v
link_design $::env(DESIGN_TOP)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Make the outline and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the macros
foreach place $macro_places {
  lassign $place name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Cut rows and place taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins
foreach pin $pin_places {
  lassign $pin name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -force_to_die_boundary
}

# Reserve tracks
source flow/reserve_tracks.tcl

# Join supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

check_macros
check_supplies
write_stage 2_floorplan
