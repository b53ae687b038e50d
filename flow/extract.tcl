# Parasitic extraction of a routed stage

source flow/setup.tcl
set stage $::env(STAGE)
read_db $out/$stage.odb

# Extract in a session of its own, because extraction drops the router's patches from the database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$stage.spef
