# Hand-off parasitic extraction

set level $::env(LEVEL)
set spef $::env(HANDOFF)/$level/$level.spef
source flow/platform.tcl
read_db $::env(SOURCE)/$level/6_final.odb

# Count the RC models in the kit's rules. Sign-off times SS with the maximum RC model, FF with
# the minimum and TT with the typical one, so each corner would get a SPEF of its own.
set rules $platform_dir/rcx_patterns.rules
set file [open $rules]
set models [regexp -all -line {^DensityModel\s+\d+\s*$} [read $file]]
close $file
if {$models != 1} {
  error "$rules holds $models RC models, so give each corner its own model before the hand-off"
}
puts "handoff $level: $rules holds one RC model, so $level.spef serves SS, TT and FF"

# Extract the routed wires with that model
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
puts "handoff $level: wrote $spef"
