# Top floorplan

set block [ord::get_db_block]

# Derive the die from the partition's real size
set partition [[ord::get_db] findMaster dematch_partition]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set die_width [snap [expr {2 * $partition_width + 3 * $channel}] 0.216]
set die_height [snap [expr {2 * $partition_height + $spine_height + 2 * $edge_gap}] 0.54]
puts [format "Top: partition %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f" \
  $partition_width $partition_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Keep signals on M2 to M7
set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer

# Stand the north row as drawn and mirror the south row, so that every port edge faces the spine
set west_x $channel
set east_x [expr {2 * $channel + $partition_width}]
set south_y $edge_gap
set north_y [expr {$die_height - $edge_gap - $partition_height}]
place_macro -macro_name u_partition0 -location [list $west_x $north_y] -orientation R0
place_macro -macro_name u_partition1 -location [list $east_x $north_y] -orientation R0
place_macro -macro_name u_partition2 -location [list $west_x $south_y] -orientation MX
place_macro -macro_name u_partition3 -location [list $east_x $south_y] -orientation MX
set spine_south [expr {$south_y + $partition_height}]
set spine_north $north_y

# Stand the sign SRAMs side by side at the spine's east end, in front of the east partitions' pin-free span,
# unmirrored (R0) so that their pins face west to the merge. They fill the spine's height, so the spine's
# traffic can pass them only on M5 to M7. In front of the east partitions' blk_* pins, and next in the middle
# of the spine, global routing overflowed around them.
set signs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend signs $inst
  }
}
set signs [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $signs]
set m5_origin [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX] 0]
set m4_origin [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] 0]
set track_pitch [ord::microns_to_dbu 0.048]
set last_pin_x 0
foreach mterm [$partition getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set last_pin_x [expr {max($last_pin_x, [[$mterm getBBox] xMax])}]
}
set sign_x [expr {$east_x + [ord::dbu_to_microns $last_pin_x] + $sign_pin_clearance}]
set sign_y [expr {$spine_south + $macro_halo}]
foreach inst $signs {
  place_macro -macro_name [$inst getName] -location [list $sign_x $sign_y] -orientation R0

  # Put every pin center on an M4 and an M5 track, moving up only so that the south halo stays clear of the partition
  set pin [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set shift_x [expr {$m5_origin + round(double($pin_x - $m5_origin) / $track_pitch) * $track_pitch - $pin_x}]
  set shift_y [expr {$m4_origin + int(ceil(double($pin_y - $m4_origin) / $track_pitch)) * $track_pitch - $pin_y}]
  lassign [$inst getLocation] origin_x origin_y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$origin_x + $shift_x}] [expr {$origin_y + $shift_y}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Sign SRAM %s: R0 at (%.3f, %.3f) um, %.3f um below and %.3f um above it" [$inst getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [expr {[ord::dbu_to_microns [$box yMin]] - $spine_south}] [expr {$spine_north - [ord::dbu_to_microns [$box yMax]]}]]
  set sign_x [expr {[ord::dbu_to_microns [$box xMax]] + 2 * $macro_halo}]
}

# Cut rows and block placement around the macros. The rows go as far out as
# the wider halo, so that no tap is left in a blocked row.
set row_halo [expr {max($macro_halo, $partition_halo)}]
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo
foreach inst $signs {
  add_halo_blockage $inst $macro_halo
}
foreach name {u_partition0 u_partition1 u_partition2 u_partition3} {
  add_halo_blockage [$block findInst $name] $partition_halo
}

# Put data ports at the spine ends, test ports in the south channel and clock and reset in the north channel
proc span {edge from to} {
  return [format "%s:%.3f-%.3f" $edge $from $to]
}
set channel_ports [list [expr {$west_x + $partition_width + 0.5}] [expr {$east_x - 0.5}]]
set_io_pin_constraint -region [span left $spine_south $spine_north] -group -order \
  -pin_names [concat in_valid {in_label[*]} {in_sign[*]}]
set_io_pin_constraint -region [span right $spine_south $spine_north] -group -order \
  -pin_names [concat out_valid out_start out_misfit {out_data[*]}]
set_io_pin_constraint -region [span bottom {*}$channel_ports] \
  -pin_names [concat test_clk test_rst_n test_mode test_shift scan_en {scan_in[*]} {scan_out[*]} bist_start bist_done bist_fail]
set_io_pin_constraint -region [span top {*}$channel_ports] -pin_names {clk rst_n}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks

# Buffer each partition's scan output on its way to the port. The ports sit
# at the south end of the middle channel, up to 240 um of route from the
# partitions' pins, and in run T18 scan_out[25] reached 319.7 ps of slew at
# SS with the partition's own output buffer driving the whole route. The
# placer puts each buffer along its route. An inclusive region over the
# channel made global placement diverge (GPL-0304).
set scan_buffers 0
set scan_buffer_master [[ord::get_db] findMaster $scan_port_buffer]
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]] || [set net [$bterm getNet]] eq "NULL"} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || ![[[[lindex $drivers 0] getInst] getMaster] isBlock]} {
    continue
  }
  # Keep the port on its own net, which the netlist names after the port
  set suffix [regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $scan_buffer_master scan_port_buffer_$suffix]
  set pin_net [odb::dbNet_create $block scan_port_net_$suffix]
  set driver [lindex $drivers 0]
  $driver disconnect
  $driver connect $pin_net
  [$buffer findITerm A] connect $pin_net
  [$buffer findITerm Y] connect $net
  incr scan_buffers
}
puts "Top: $scan_buffers partition scan outputs buffered"
