# Top routing layers

set top_routing_layer M7
set bottom_routing_layer M2
set bottom_clock_layer M4
