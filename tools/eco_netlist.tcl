# Take on the target netlist
# The router's own command keeps every cell and wire that still serves, adds
# what the netlist needs near its neighbours and removes wires of the nets
# that it changes.
set changed_nets [update_netlist $::env(ECO_TARGET)]
puts "netlist update changed the pins of $changed_nets nets"
