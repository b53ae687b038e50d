# Top settings

set design firn_ddm
set macros {fakeram_256x64}
set hardened {dematch_partition}
set hardened_macros {fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64}

# Synthesis
set clock_period_ps 1000
set keep_hierarchy_cost 2000

# Floorplan
set channel 9.5
set edge_gap 2.0
# Fit the unturned sign SRAMs, 42 um tall, with a 1.5 um halo above and below
set spine_height 45.0
set core_margin 1.08
set macro_halo 1.5
set partition_halo 0.5
set top_routing_layer M7
set top_supply_layer M9
set partition_rows {north {u_partition0 u_partition1} south {u_partition2 u_partition3}}

# Scan
set scan_ports 10
set scan_port_offset 0
set scan_max_length 400
set scan_plain {*shift_ring* *meta_q*}
set scan_group 0
set scan_pass_through {u_partition0 10 24 u_partition1 34 24 u_partition2 58 24 u_partition3 82 24}

# Placement
set max_fanout 24
set place_density 0.55
set setup_margin_ps 0
