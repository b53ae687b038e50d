# Top scan and placement settings

set scan_ports 10
set scan_port_offset 0
set scan_max_length 400
set scan_group 0
set scan_pass_through {u_partition0 10 24 u_partition1 34 24 u_partition2 58 24 u_partition3 82 24}
set place_density 0.55
