# Top clock tree

# Read the routing settings for the global route of the clock balance
load_settings layers route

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

# Split every leaf net whose sinks span more than 60 um at its widest gap,
# and give the group farther from the leaf buffer a buffer of its own. The
# tree builder can exceed its cluster diameter: in the release build from
# commit 35ba171 one core_clk leaf served six schedule flops 45 um west of its
# buffer and four dealer flops 68 um east of it, and their clock-pin slew at
# TT reached 68.6 ps against the 60 ps of the specification. The test_clk
# split above makes such nets too: in run T15 its buffer at y 74 um served the
# run synchronizer at y 2.7 um and two ring flops at y 109 um, and a trial
# build of the same flow without the broadcast rule below read 60.0 ps there.
set span_limit [ord::microns_to_dbu 60]
set span_split 0
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]] && ![string match clknet_split_* [$net getName]]} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } else {
      lappend sinks [list $x $y $iterm]
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} {
    continue
  }

  # Cut along the wider axis at the largest gap between sinks
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set coords [expr {$axis == 0 ? $xs : $ys}]
  if {[lindex $coords end] - [lindex $coords 0] <= $span_limit} {
    continue
  }
  set gap 0
  set cut 0
  for {set i 1} {$i < [llength $coords]} {incr i} {
    set step [expr {[lindex $coords $i] - [lindex $coords [expr {$i - 1}]]}]
    if {$step > $gap} {
      set gap $step
      set cut [lindex $coords $i]
    }
  }

  # Buffer the group with the larger mean distance from the leaf buffer
  lassign $driver driver_x driver_y
  set groups {{} {}}
  set distance {0 0}
  foreach sink $sinks {
    lassign $sink x y iterm
    set side [expr {[lindex $sink $axis] >= $cut}]
    lset groups $side [concat [lindex $groups $side] [list $sink]]
    lset distance $side [expr {[lindex $distance $side] + abs($x - $driver_x) + abs($y - $driver_y)}]
  }
  set far_side [expr {[lindex $distance 1] / [llength [lindex $groups 1]] > [lindex $distance 0] / [llength [lindex $groups 0]]}]
  set far {}
  set sum_x 0
  set sum_y 0
  foreach sink [lindex $groups $far_side] {
    lassign $sink x y iterm
    lappend far [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  incr span_split
  set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]]
  puts "CTS: [llength $far] of [llength $sinks] sinks of [$net getName], [ord::dbu_to_microns $gap] um from the rest, get their own buffer at $location"
  insert_buffer -net [get_nets [$net getName]] -load_pins $far -buffer_cell $clock_buffer -location $location \
    -buffer_name clkspan_$span_split -net_name clknet_span_$span_split
}
puts "CTS: $span_split leaf nets split"

# Strengthen the driver of every net that reaches two or more partitions. These broadcast nets run
# 150 um and more, and repair_design leaves them alone on global-route parasitics, even at 20% slew
# margin. In run T10 extraction put seven of them over the slew limit, and the ECO's own routing took
# another from 317 to 383 ps. A buffer is swapped for a BUFx6f, and any other driver gets one beside it.
set strengthened 0
foreach net [$block getNets] {
  set partitions {}
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$inst getMaster] isBlock] && [lsearch -exact $hardened [[$inst getMaster] getName]] >= 0} {
      lappend partitions [$inst getName]
    }
  }
  if {$driver eq "" || [llength [lsort -unique $partitions]] < 2} {
    continue
  }
  set driver_inst [$driver getInst]
  incr strengthened
  if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_([LRS]L?)$} [[$driver_inst getMaster] getName] -> flavour]} {
    replace_cell [sta::find_instance [string map {\\ {}} [$driver_inst getName]]] BUFx6f_ASAP7_75t_$flavour
  } else {
    insert_buffer -net [sta::find_net [string map {\\ {}} [$net getName]]] -buffer_cell BUFx6f_ASAP7_75t_R -location [pin_location $driver] \
      -buffer_name broadcast_$strengthened -net_name broadcast_net_$strengthened
  }
}
puts "CTS: $strengthened drivers of nets into two or more partitions strengthened"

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

# Gather the partitions' group multiplexers at the middle of their four clk pins, so that the four
# branches have the same length. Left where the placer put them, the multiplexers sat 23 um south of
# the middle and every branch started at a buffer 27 um west of them, so the east branches ran about
# 55 um longer, and in the release build of 1.1 u_partition3's tree started 36 ps after u_partition0's.
set branch_pins {}
foreach partition {0 1 2 3} {
  lappend branch_pins [pin_location [[$block findInst u_partition$partition] findITerm clk]]
}
set branch_x [expr {[tcl::mathop::+ {*}[lmap pin $branch_pins {lindex $pin 0}]] / 4.0}]
set branch_y [expr {[tcl::mathop::+ {*}[lmap pin $branch_pins {lindex $pin 1}]] / 4.0}]
set branch_origin [list $branch_x $branch_y]
puts [format "CTS: partition multiplexers and branch buffers at (%.2f, %.2f)" $branch_x $branch_y]
foreach partition {0 1 2 3} {
  set mux [$block findInst u_test_clocking.u_group_mux[expr {$partition + 1}].u_mux]
  $mux setLocation [ord::microns_to_dbu $branch_x] [ord::microns_to_dbu $branch_y]
  $mux setPlacementStatus PLACED
}

# Buffer each partition's branch beside its multiplexer and beside its clk pin
foreach partition {0 1 2 3} {
  set mux [$block findInst u_test_clocking.u_group_mux[expr {$partition + 1}].u_mux]
  set net [[$mux findITerm Y] getNet]
  lassign [lindex $branch_pins $partition] pin_x pin_y
  set toward_spine [expr {$pin_y > $branch_y ? -$branch_pin_gap : $branch_pin_gap}]
  buffer_chain [$net getName] partition$partition [list $branch_origin [list $pin_x [expr {$pin_y + $toward_spine}]]]
}

# Read the partitions' own clock latency from their timing view, early at the first flop and late at
# the last clock pin. The final reports count a BUFx2 driver on the clk port, which put the latency
# 30 ps above the latency inside the slice at SS in run T9.
set inner_latency [dict create]
foreach corner {SS FF} {
  set latency_file $partition_latency_dir/view_latency_$corner.txt
  set latency_report [open $latency_file]
  if {![regexp -line {^\s*([0-9.]+)\s+([0-9.]+)\s+latency\s*$} [read $latency_report] -> inner_min inner_max]} {
    error "no clock latency in $latency_file"
  }
  close $latency_report
  dict set inner_latency $corner [list $inner_min $inner_max]
}

# Return, for each corner, the earliest and latest clk arrival and the mean midpoint at the top's
# registers and SRAMs, and at the partitions' flops through each partition's clk pin. The setup
# captures give the early arrival and the hold captures the late one, so the spread from the
# earliest to the latest pin counts the derates and runs well above the sign-off skew.
proc clock_spans {inner_latency} {
  set block [ord::get_db_block]
  set pins [all_registers -data_pins]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  set spans [dict create]
  foreach corner {SS FF} {
    lassign [dict get $inner_latency $corner] inner_min inner_max
    set arrivals [dict create]
    foreach path_end [find_timing_paths -to $pins -path_delay min_max -scenes $corner \
        -group_path_count 1000000 -endpoint_path_count 1] {
      if {[get_name [$path_end target_clk]] eq "clk"} {
        set side [expr {[$path_end min_max] eq "max" ? "early" : "late"}]
        dict set arrivals [get_full_name [get_cells -of_objects [$path_end pin]]] $side \
          [sta::time_sta_ui [$path_end target_clk_delay]]
      }
    }
    set groups {top {} partitions {}}
    dict for {name sides} $arrivals {
      if {![dict exists $sides early] || ![dict exists $sides late]} {
        continue
      }
      set early [dict get $sides early]
      set late [dict get $sides late]
      if {[string match u_partition* $name]} {
        dict lappend groups partitions [list [expr {$early + $inner_min}] [expr {$late + $inner_max}]]
      } else {
        dict lappend groups top [list $early $late]
      }
    }
    dict for {group rows} $groups {
      if {[llength $rows] == 0} {
        error "CTS: no clk arrival at the $group"
      }
      set total 0.0
      foreach row $rows {
        set total [expr {$total + ([lindex $row 0] + [lindex $row 1]) / 2}]
      }
      dict set spans $corner $group [list [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]] \
        [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]] [expr {$total / [llength $rows]}]]
    }
    lassign [dict get $spans $corner top] top_min top_max
    lassign [dict get $spans $corner partitions] partition_min partition_max
    dict set spans $corner spread [expr {max($top_max, $partition_max) - min($top_min, $partition_min)}]
  }
  return $spans
}

proc report_spans {spans label} {
  foreach corner {SS FF} {
    lassign [dict get $spans $corner top] top_min top_max top_mean
    lassign [dict get $spans $corner partitions] partition_min partition_max
    puts [format "CTS: %s at %s, top %.1f to %.1f ps (mean %.1f), partitions %.1f to %.1f ps, spread %.1f ps" \
      $label $corner $top_min $top_max $top_mean $partition_min $partition_max [dict get $spans $corner spread]]
  }
}

# Tell whether a state lowers the worse corner's spread, or keeps it and lowers the other corner's
proc skew_improves {before after} {
  lassign [lsort -real -decreasing [list [dict get $before SS spread] [dict get $before FF spread]]] worst_before other_before
  lassign [lsort -real -decreasing [list [dict get $after SS spread] [dict get $after FF spread]]] worst_after other_after
  if {$worst_after < $worst_before - 1.0} {
    return 1
  }
  return [expr {$worst_after < $worst_before + 1.0 && $other_after < $other_before - 1.0}]
}

# Delay the root of core_clk until the slice's clock skew stops falling, judged at SS and FF on
# global-route parasitics. The partitions' trees are longer than the top's, and the slice's skew
# counts both. Called by the clock tree stage once the SRAM buffers are in and every cell is legal.
proc balance_clock_tree {} {
  global inner_latency mux_location balance_buffer balance_buffer_limit
  global bottom_routing_layer top_routing_layer bottom_clock_layer routing_adjustment

  # Route globally for the arrivals
  set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $bottom_clock_layer-$top_routing_layer
  set_global_routing_layer_adjustment $bottom_routing_layer-$top_routing_layer $routing_adjustment
  set start [clock seconds]
  global_route -congestion_iterations 50
  puts "CTS: routed globally for the clock balance in [expr {[clock seconds] - $start}] s"
  estimate_parasitics -global_routing

  # Time clk alone through the group multiplexers, as in functional mode
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports test_mode]
  set spans [clock_spans $inner_latency]
  report_spans $spans "before balance"

  # Add one buffer at a time and keep it only if the spread falls
  set block [ord::get_db_block]
  set inserted 0
  while {$inserted < $balance_buffer_limit} {
    global_route -start_incremental
    set buffer [insert_buffer -net [get_nets core_clk] -buffer_cell $balance_buffer -location $mux_location \
      -buffer_name clkbalance_[expr {$inserted + 1}] -net_name clknet_balance_[expr {$inserted + 1}]]
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set trial [clock_spans $inner_latency]
    report_spans $trial "with [expr {$inserted + 1}] balance buffers"
    if {[skew_improves $spans $trial]} {
      incr inserted
      set spans $trial
      continue
    }

    # Take the last buffer out again, joining its driver to core_clk
    global_route -start_incremental
    set buffer_inst [$block findInst [get_full_name $buffer]]
    set input_net [[$buffer_inst findITerm A] getNet]
    set output_net [[$buffer_inst findITerm Y] getNet]
    foreach iterm [$input_net getITerms] {
      if {[$iterm getInst] ne $buffer_inst} {
        $iterm disconnect
        $iterm connect $output_net
      }
    }
    odb::dbInst_destroy $buffer_inst
    odb::dbNet_destroy $input_net
    global_route -end_incremental
    estimate_parasitics -global_routing
    break
  }
  unset_case_analysis [get_ports test_mode]
  puts "CTS: $inserted balance buffers on core_clk, balanced in [expr {[clock seconds] - $start}] s"
  report_spans $spans "after balance"

  # Drop the guides, which the stage's hold repair would leave stale
  foreach net [$block getNets] {
    $net clearGuides
  }
}
