# Partition abstract

source flow/setup.tcl
set corner $::env(CORNER)
read_corner $corner
read_db $out/6_final.odb

# Read the constraints without a driver on the clock, which would be counted into every arc. The
# tree is built, so the arcs carry the real clock latency.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $out/6_final.spef

# Report the clock latency that the view carries, for the top's clock balance
report_clock_latency -clocks clk -digits 1 > $out/reports/view_latency_$corner.txt

# Write this corner's timing view, and the LEF once
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
