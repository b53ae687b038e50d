# Final stage

source flow/setup.tcl
load_settings final

# Read the slow, typical and fast corners
read_corners {SS TT FF}

read_db $out/5_eco.odb
set_parasitics
set ::clock_tree_built 1
read_sdc $sdc_file

# Fill the rows and connect the new cells to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the layout before extraction, which drops the router's patches
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# Stream out with the cell layouts merged. The register files have no
# layout, so they are allowed to stay empty.
set layer_tech $out/klayout.lyt
set template [open $platform_dir/KLayout/asap7.lyt]
set tech [read $template]
close $template
set lef_lines ""
set layout_lefs [list $tech_lef {*}$cell_lefs]
foreach macro [concat $macros $hardened_macros] {
  lappend layout_lefs $lef_dir/$macro.lef
}
foreach block $hardened {
  lappend layout_lefs build/$block/$block.lef
}
foreach lef $layout_lefs {
  append lef_lines "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $tech $lef_lines tech
set layer_file [open $layer_tech w]
puts $layer_file $tech
close $layer_file
set cell_gds [lmap flavour $vt_flavours {string cat $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds}]
foreach block $hardened {
  lappend cell_gds [file normalize build/$block/6_final.gds]
}
set ::env(GDS_ALLOW_EMPTY) {fake.*}
puts "Final: streaming $out/6_final.gds"
exec klayout -zz -rd design_name=$design -rd in_def=$out/6_final.def -rd in_files=[join $cell_gds " "] \
  -rd seal_file= -rd out_file=$out/6_final.gds -rd tech_file=$layer_tech -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Extract the wires and time every corner on them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner {SS TT FF} {
  read_spef -corner $corner $out/6_final.spef
}

source flow/report.tcl
report_stage final
set clock_report $out/reports/final_clock.txt
report_clock_skew -digits 1 > $clock_report
foreach corner {SS TT FF} {
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 -digits 1 >> $clock_report
}
report_check_types -max_slew -violators >> $clock_report
foreach corner {SS TT FF} {
  report_clock_latency -clocks clk -scenes $corner -digits 1 > $out/reports/final_latency_$corner.txt
}
exec cat $clock_report >@ stdout
