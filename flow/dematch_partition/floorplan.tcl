# Partition floorplan

set block [ord::get_db_block]

# Size the core from the scan netlist and the SRAMs
set cell_area [instance_area CORE]
set macro_area [instance_area BLOCK]
set core_area [expr {($cell_area * $cell_growth + $macro_area) / $target_utilization}]
set core_height [snap [expr {sqrt($core_area / $aspect_ratio)}] 0.54]
set core_width [snap [expr {$core_area / $core_height}] 0.216]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Partition: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Keep signals on M2 to M6
set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer

# Find the SRAMs by their masters
proc find_macro {master_name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      return $inst
    }
  }
  error "no instance of $master_name"
}
set block_queue [find_macro fakeregfile_128x64]
set composition_table [find_macro fakeregfile_32x46]
set output_queue [find_macro fakeregfile_64x64]

# Stand the block queue in the south-west corner and the composition table above it, pins facing east
set west $core_margin
set south $core_margin
place_macro -macro_name [$block_queue getName] -location [list $west $south] -orientation MY
set table_south [expr {$south + [macro_height $block_queue] + 2 * $macro_halo}]
place_macro -macro_name [$composition_table getName] -location [list $west $table_south] -orientation MY

# Stand the output bit queue in the south-east corner, pins facing west
set east [expr {$die_width - $core_margin - [macro_width $output_queue]}]
place_macro -macro_name [$output_queue getName] -location [list $east $south] -orientation R0

# Cut rows and block placement around the SRAMs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [list $block_queue $composition_table $output_queue] {
  add_halo_blockage $inst $macro_halo
}

# Put every port on the spine edge, west to east in data-flow order
proc bottom_range {from to} {
  global die_width
  return [format "bottom:%.3f-%.3f" [expr {$from * $die_width}] [expr {$to * $die_width}]]
}
place_pin -pin_name clk -layer $pin_layer -location [list [expr {$die_width / 2}] 0] -pin_size {0.024 0.2} -force_to_die_boundary
set_io_pin_constraint -region [bottom_range 0.02 0.30] -group -order \
  -pin_names [concat blk_valid blk_last {blk_profile[*]} {blk_data[*]}]
set_io_pin_constraint -region [bottom_range 0.30 0.44] -group -order \
  -pin_names [concat cfg_valid {cfg_addr[*]} {cfg_data[*]}]
set_io_pin_constraint -region [bottom_range 0.44 0.49] -group -order \
  -pin_names [concat rst_n test_mode scan_en bist_mode bist_we bist_re {bist_addr[*]} {bist_data[*]} {bist_fail[*]}]
set_io_pin_constraint -region [bottom_range 0.51 0.62] -group -order \
  -pin_names [concat {scan_in[*]} {scan_out[*]}]
set_io_pin_constraint -region [bottom_range 0.62 0.98] -group -order \
  -pin_names [concat res_req res_valid res_misfit {res_k[*]} {res_data[*]}]
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks
