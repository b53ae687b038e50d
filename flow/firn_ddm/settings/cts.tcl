# Top clock tree settings

set sram_clock_pin_names {clk}
set cts_tree_mode {}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set cts_cluster_size 10
set cts_cluster_diameter 30
set clock_buffer BUFx12f_ASAP7_75t_L
set trunk_buffers 3
set branch_pin_gap 3.0
set balance_buffer BUFx4_ASAP7_75t_L
set balance_buffer_limit 16
set partition_latency_dir build/dematch_partition/reports
