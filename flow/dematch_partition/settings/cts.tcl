# Partition clock tree settings

set sram_clock_pin_names {rclk wclk}
# Constraints mode for the tree, with clk alone on the clk port
set cts_tree_mode func
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set cts_cluster_size 10
set cts_cluster_diameter 30
