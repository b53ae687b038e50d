# Placement repair stage

source flow/setup.tcl
load_settings repair
read_corner SS
read_db $out/3_1_global.odb
set_parasitics
read_sdc $sdc_file
set_max_fanout $max_fanout [current_design]

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup at the slow corner and legalize again
repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing, area and flavours
estimate_parasitics -placement
source flow/report.tcl
report_stage place

write_db $out/3_place.odb
write_verilog $out/3_place.v
