# Clock net layers in the router

# Hold each clock net above the last buffer level to M5 to M7 by name. The
# router's own layer range for clock nets takes a net into a clock gate for a
# leaf and leaves it on the signal layers.
set_net_routing -layers M5-M7 $upper
puts "held [llength $upper] clock nets to M5 to M7 by name"
