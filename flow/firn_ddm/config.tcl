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
# Leave room west of the sign SRAMs for the buffers of the east partitions' last pins
set sign_pin_clearance 6.0
# Keep cells 2.5 um off the partitions. The spine's M5 straps stop 2 um short of them for pin access, and
# a row that starts right at a strap's end gets no via on its outer rail. With 2.0 um that rail was fed
# only from the spine's west end, and run T6 read 12.2% of drop at its east end.
set partition_halo 2.5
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

# Clock tree
set sram_clock_pin_names {clk}
set cts_held_clocks {}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set cts_cluster_size 10
set cts_cluster_diameter 30
set hold_margin_ps 10
set hold_buffer_percent 20
set clock_buffer BUFx12f_ASAP7_75t_L
set trunk_buffers 3
set branch_pin_gap 3.0
set balance_buffer BUFx4_ASAP7_75t_L
set balance_tolerance_ps 13
# Aim the top's registers this far ahead of the partitions' flops by the placement estimate. In run T6
# the estimate put the top's registers about 31 ps early and the partitions' pins about 46 ps late.
set balance_offset_ps 77
set balance_buffer_limit 16

# Routing
set bottom_routing_layer M2
set bottom_clock_layer M4
set routing_adjustment 0.3
set detailed_route_iterations 64

# Final
set fill_cells {FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
