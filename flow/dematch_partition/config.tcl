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

# Clock tree
set sram_clock_pin_names {rclk wclk}
set cts_held_clocks {shift_clk}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set cts_cluster_size 10
set cts_cluster_diameter 30
set hold_margin_ps 10
set hold_buffer_percent 20

# Routing
set bottom_routing_layer M2
set bottom_clock_layer M4
set routing_adjustment 0.3
set detailed_route_iterations 64

# Final
set fill_cells {FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
