# Routing capacity around the link RAM

# With the clock trunks at the default width and spacing, route-3 still left overflow in the channel between the link
# RAM and the flow table and down both ends of the link RAM, on Metal2 and Metal4, where the builders' slot fields
# cross from the north. Metal2 and Metal3 give back some of the share reserved for pin access there.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4

# Clock nets on Metal4 and Metal5
# The tree stage builds and balances the tree on clock wires estimated on Metal4 and Metal5 (flow/clock_tree.tcl).
# Routed on every layer, A-14g's clock nets went round the banks on Metal2 and Metal3, and a capture branch of bank 2's
# read registers came 0.62 ns later at fast than estimated. Held to Metal4 and Metal5, apart from the via stacks at
# their pins, the same placement had 196 hold misses at TNS -26 ns against 700 at -138 ns and setup TNS -308 ns
# against -405 ns before repair, and the stage routed it without overflow (B-14h, runs/layout_14.rst). The trunks
# move aside of the macros (flow/clock_tree.tcl), so no upright clock run has to cross an SRAM.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

source flow/route_repair.tcl
