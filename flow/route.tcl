# Routing stage

source flow/setup.tcl
load_settings layers repair route

# Read the slow and fast corners
read_corners {SS FF}

read_db $out/4_cts.odb
set_parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

# Keep every signal and the clock at or below the block's top layer
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $bottom_clock_layer-$top_routing_layer
set_global_routing_layer_adjustment $bottom_routing_layer-$top_routing_layer $routing_adjustment

# Buffer every input port that still drives logic directly. Do it ahead of
# routing and repair, because hold repair could not pad a scan input's path
# while the port drove the first flop of its chain itself.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster [lindex $buffer_cell 0]]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength [lsearch -all -inline -not [lmap iterm $loads {[[$iterm getInst] getMaster] getName}] BUF*]] == 0} {
    continue
  }
  set suffix [regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_buffer input_buffer_$suffix]
  set buffered_net [odb::dbNet_create $block input_net_$suffix]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$buffer findITerm [lindex $buffer_cell 1]] connect $net
  [$buffer findITerm [lindex $buffer_cell 2]] connect $buffered_net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "Route: buffered port [$bterm getName]"
}
detailed_placement

# Route globally
puts "Route: global routing"
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out/reports/route_congestion.rpt -verbose

# Repair with global-route parasitics and route the changed nets again
estimate_parasitics -global_routing
puts "Route: repairing with global-route parasitics"
global_route -start_incremental

repair_design -slew_margin $slew_margin_percent -cap_margin $slew_margin_percent
repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent

# Legalize and route the changed nets
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/reports/route_congestion_repair.rpt

# Report global-route timing and save the database
estimate_parasitics -global_routing
source flow/report.tcl
report_stage route_global
foreach corner {SS FF} {
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 -digits 1 > $out/reports/route_global_hold_$corner.txt
}
write_db $out/5_1_global.odb

# Route in detail
puts "Route: detailed routing"
detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter $detailed_route_iterations -verbose 1
write_db $out/5_route.odb
