# Partition scan and placement settings

set scan_ports 24
set scan_port_offset 0
set scan_max_length 400
set scan_group partition
set scan_pass_through {}
set place_density 0.62
