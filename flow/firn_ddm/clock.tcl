# Top clock tree

# Build trees for the top's own registers and the shift ring only. The
# group multiplexers' outputs to the partitions each have one sink, and a
# tree over the clk port would balance them with delay buffers against
# latencies that the partitions' timing views do not state.
puts "CTS: building the trees of core_clk and test_clk"
clock_tree_synthesis -clk_nets {core_clk test_clk} -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -apply_ndr none -no_insertion_delay -no_obstruction_aware

set block [ord::get_db_block]

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Put a chain of clock buffers on a net, the first nearest its driver
proc buffer_chain {net name points} {
  global clock_buffer
  set index 0
  foreach point $points {
    incr index
    set buffer [insert_buffer -net [get_nets $net] -buffer_cell $clock_buffer -location $point \
      -buffer_name clkchain_${name}_$index -net_name clknet_chain_${name}_$index]
    set buffer_inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    set net [[[$buffer_inst findITerm Y] getNet] getName]
  }
}

# Give the far sinks of each test_clk leaf a buffer of their own. The ring's
# input synchronizers start by the test pins at the south edge and end at the
# ring in the spine, and the tree builder put both ends on one leaf net, 110 um
# long, whose clock-pin slew at TT reached 109 ps in run T8.
set split_distance [ord::microns_to_dbu 40]
set split 0
foreach net [$block getNets] {
  if {![string match clknet_*test_clk [$net getName]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  set sinks 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr sinks
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $split_distance} {
      lappend far [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {[llength $far] == 0 || [llength $far] == $sinks} {
    continue
  }
  incr split
  set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]]
  puts "CTS: [llength $far] of $sinks sinks of [$net getName] get their own buffer at $location"
  insert_buffer -net [get_nets [$net getName]] -load_pins $far -buffer_cell $clock_buffer -location $location \
    -buffer_name clksplit_$split -net_name clknet_split_$split
}

# Buffer the trunk from the clk port down the north channel to the group multiplexers
set mux_box [[$block findInst u_test_clocking.u_group_mux0.u_mux] getBBox]
set mux_location [list [ord::dbu_to_microns [expr {([$mux_box xMin] + [$mux_box xMax]) / 2}]] \
  [ord::dbu_to_microns [expr {([$mux_box yMin] + [$mux_box yMax]) / 2}]]]
set port_box [[$block findBTerm clk] getBBox]
set port_x [ord::dbu_to_microns [$port_box xMin]]
set port_y [ord::dbu_to_microns [$port_box yMin]]
set trunk {}
for {set step 1} {$step <= $trunk_buffers} {incr step} {
  set fraction [expr {($step - 0.5) / $trunk_buffers}]
  lappend trunk [list $port_x [expr {$port_y + $fraction * ([lindex $mux_location 1] - $port_y)}]]
}
buffer_chain clk trunk $trunk

# Buffer each partition's branch beside its multiplexer and beside its clk pin
foreach partition {0 1 2 3} {
  set mux [$block findInst u_test_clocking.u_group_mux[expr {$partition + 1}].u_mux]
  set net [[$mux findITerm Y] getNet]
  lassign [pin_location [[$block findInst u_partition$partition] findITerm clk]] pin_x pin_y
  set toward_spine [expr {$pin_y > [lindex $mux_location 1] ? -$branch_pin_gap : $branch_pin_gap}]
  buffer_chain [$net getName] partition$partition [list $mux_location [list $pin_x [expr {$pin_y + $toward_spine}]]]
}

# Read the partitions' own clock latency at SS from their final report
set latency_file build/dematch_partition/reports/final_latency_SS.txt
set latency_report [open $latency_file]
if {![regexp -line {^\s*([0-9.]+)\s+([0-9.]+)\s+latency\s*$} [read $latency_report] -> inner_min inner_max]} {
  error "no clock latency in $latency_file"
}
close $latency_report
set inner_latency [expr {($inner_min + $inner_max) / 2.0}]

# Mean clock latency at SS of a sample of the top's registers and of the
# partitions' flops, from the capture clock of paths into them
proc group_arrivals {inner_latency} {
  estimate_parasitics -placement
  set top_pins {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {![string match u_test_clocking* $name] && ![string match u_partition* $name]} {
      lappend top_pins $pin
    }
  }
  set step [expr {max(1, [llength $top_pins] / 200)}]
  set top_total 0.0
  set top_count 0
  for {set index 0} {$index < [llength $top_pins]} {incr index $step} {
    set path_end [lindex [find_timing_paths -to [lindex $top_pins $index] -path_delay max -scenes SS] 0]
    if {$path_end ne ""} {
      set top_total [expr {$top_total + [sta::time_sta_ui [$path_end target_clk_delay]]}]
      incr top_count
    }
  }
  set partition_total 0.0
  foreach partition {0 1 2 3} {
    set path_end [lindex [find_timing_paths -to [get_pins u_partition$partition/blk_valid] -path_delay max -scenes SS] 0]
    set partition_total [expr {$partition_total + [sta::time_sta_ui [$path_end target_clk_delay]] + $inner_latency}]
  }
  return [list [expr {$top_total / $top_count}] [expr {$partition_total / 4}]]
}

# Delay the root of core_clk until the top's registers meet the partitions'
# flops on average. The partitions' trees are longer than the top's, and
# the slice's skew counts both.
set_propagated_clock [all_clocks]
lassign [group_arrivals $inner_latency] top_arrival partition_arrival
puts [format "CTS: mean clock arrival %.1f ps at the top's registers, %.1f ps at the partitions' flops (%.1f ps inside)" \
  $top_arrival $partition_arrival $inner_latency]
set inserted 0
while {$partition_arrival - $balance_offset_ps - $top_arrival > $balance_tolerance_ps
    && $inserted < $balance_buffer_limit} {
  incr inserted
  insert_buffer -net [get_nets core_clk] -buffer_cell $balance_buffer -location $mux_location \
    -buffer_name clkbalance_$inserted -net_name clknet_balance_$inserted
  lassign [group_arrivals $inner_latency] top_arrival partition_arrival
}
puts [format "CTS: %d balance buffers on core_clk, mean arrival %.1f ps at the top's registers, %.1f ps at the partitions' flops" \
  $inserted $top_arrival $partition_arrival]
