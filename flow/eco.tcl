# Timing repair round

source flow/setup.tcl
read_corner SS
read_db $out/$::env(ECO_FROM).odb
set_parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Repair setup and legalize
repair_timing -setup -setup_margin $setup_margin_ps
detailed_placement
check_placement -verbose

source flow/report.tcl
report_stage eco
write_db $out/$::env(ECO_FROM)_eco.odb
