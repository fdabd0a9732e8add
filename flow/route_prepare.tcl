# Routing capacity around the link RAM

# With the clock trunks at the default width and spacing, route-3 still left overflow in the channel between the link
# RAM and the flow table and down both ends of the link RAM, on Metal2 and Metal4, where the builders' slot fields
# cross from the north. Metal2 and Metal3 give back some of the share reserved for pin access there.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4

source flow/route_repair.tcl
