# Partition routing layers

set top_routing_layer M6
set bottom_routing_layer M2
set bottom_clock_layer M4
