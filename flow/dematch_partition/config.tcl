# Partition settings

set design dematch_partition
set macros {fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64}
set hardened {}
set hardened_macros {}

# Synthesis
set clock_period_ps 1000
set keep_hierarchy_cost 2000

# Floorplan
set target_utilization 0.54
set cell_growth 1.10
set aspect_ratio 1.29
set core_margin 1.08
set macro_halo 1.5
set top_routing_layer M6
set top_supply_layer M6
set pin_layer M5

# Scan
set scan_ports 24
set scan_port_offset 0
set scan_max_length 400
set scan_plain {*shift_ring* *meta_q*}
set scan_group partition
set scan_pass_through {}

# Placement
set max_fanout 24
set place_density 0.62
set setup_margin_ps 0
