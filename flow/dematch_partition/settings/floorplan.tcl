# Partition floorplan settings

# Run R6 grew 4.4% in cell area from the scan netlist to the final layout
set target_utilization 0.54
set cell_growth 1.044
set aspect_ratio 1.29
set core_margin 1.08
set macro_halo 1.5
set top_supply_layer M6
set pin_layer M5

# Registers left out of scan
set scan_plain {*shift_ring* *meta_q*}
