# Partition repair settings

set max_fanout 24
set setup_margin_ps 0
set hold_margin_ps 10
set hold_buffer_percent 20
set detailed_route_iterations 64
