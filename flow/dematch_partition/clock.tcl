# Partition clock tree

# Build one tree from the clk port to the flops
puts "CTS: building the tree"
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -apply_ndr none
