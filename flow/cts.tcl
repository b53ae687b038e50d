# Clock tree stage

source flow/setup.tcl
read_corner SS
read_db $out/3_place.odb
set_parasitics
read_sdc $sdc_file

# Build the tree with BUFx12 on M5, which has far less resistance than the platform's clock estimate
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable
set_propagated_clock [all_clocks]
detailed_placement

# Read the constraints again with the tree built, so that port budgets count from the real arrivals
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps
detailed_placement
check_placement -verbose

source flow/report.tcl
report_stage cts
write_db $out/4_cts.odb
