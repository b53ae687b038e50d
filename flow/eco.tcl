# Repair on extracted wires, one pass

# Hold is judged at FF in this session and at SS and TT from their own
# sessions' findings, because a session with several corners gives the
# divided shift clocks the slow latency at every corner.
#
# The Makefile runs passes until one finds nothing to repair: each pass
# reads the extraction of the last pass's result (ECO_IN), and writes ECO_OUT
# only if it changed something. Its result goes to eco_result.txt. The pads'
# own wires are judged on placement estimates inside a pass, and in run T12
# such an estimate read a padded shift path as met that extraction then
# found 15.4 ps short at FF; the next pass times it on extraction.
source flow/setup.tcl
source flow/eco_procs.tcl
load_settings repair eco
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set eco_pass $::env(ECO_PASS)
set result_file $out/eco_result.txt
file delete -force $result_file
read_corner FF
read_db $out/$eco_in.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

# Estimate every net from placement first, so that the nets that the repair
# makes get estimates, then annotate the routed nets with their extraction
set_parasitics
estimate_parasitics -placement
read_spef $out/$eco_in.spef

# Read the other corners' findings
set eco_hold_pins [dict create]
set eco_trim [dict create]
foreach corner $eco_corners {
  if {$corner ne "FF"} {
    source $out/eco_$corner.tcl
  }
}

proc worst_hold {} {
  return [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]]
}
puts [format "ECO pass %d, %s routed FF: hold %.1f ps" $eco_pass $eco_in [worst_hold]]

# After the last pass that may repair, only count what is left
if {$eco_pass > $eco_max_passes} {
  set left [llength [find_timing_paths -path_delay min -slack_max $eco_hold_margin_ps \
      -group_path_count 2000 -endpoint_path_count 1]]
  dict for {corner corner_pins} $eco_hold_pins {
    incr left [llength $corner_pins]
  }
  incr left [dict size $eco_slew_drivers]
  set result [open $result_file w]
  puts $result [expr {$left == 0 ? "converged $eco_in" : "unconverged $eco_in $left"}]
  close $result
  puts "ECO: $left findings left on $eco_in after $eco_max_passes passes"
  exit
}

# Note each net's pins and each cell's master, to find what the repair changes
set block [ord::get_db_block]
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Pad each hold endpoint under the margin with one buffer at its pin in a
# round, where setup has room for it. The other corners' endpoints join the
# first round. repair_timing -hold is left out, because a later
# insert_buffer in the same session stops with signal 11.
set core_top [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - $eco_pad_row_offset}]
global_route -start_incremental
set changes 0

# Take off the flow's hold pads that the trimmed ports' paths do not need at
# any corner. The flow pads hold before the tree's wires and the input
# buffers are in, on estimated wires.
if {[info exists eco_trim_ports] && $eco_in eq "5_route"} {
  dict set eco_trim FF [port_pad_findings $eco_trim_ports]
  set trimmed [pads_to_trim $eco_trim [expr {$eco_hold_margin_ps + $eco_trim_guard_ps}]]
  dict for {corner trim} $eco_trim {
    puts "ECO: $corner [dict size [lindex $trim 0]] hold pads behind $eco_trim_ports"
  }
  puts "ECO: taking off [llength $trimmed] hold pads: $trimmed"
  # remove_buffers with no names would take off every buffer, the tree's too
  if {[llength $trimmed] > 0} {
    remove_buffers {*}$trimmed
    incr changes [llength $trimmed]
  }
  puts [format "ECO trimmed FF: hold %.1f ps" [worst_hold]]
}
for {set round 1} {$round <= 4} {incr round} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $eco_hold_margin_ps \
      -group_path_count 2000 -endpoint_path_count 1] {
    lappend pins [get_full_name [$path_end pin]]
  }
  if {$round == 1} {
    dict for {corner corner_pins} $eco_hold_pins {
      lappend pins {*}$corner_pins
    }
  }
  set padded 0
  foreach pin_name [lsort -unique $pins] {
    if {[dict exists $eco_setup_tight $pin_name]} {
      puts "ECO: leaving $pin_name, setup slack [dict get $eco_setup_tight $pin_name] ps at SS"
      continue
    }
    set pin [find_endpoint $pin_name]
    lassign [endpoint_xy $pin] x y
    # Put the pad five rows off the endpoint. Legalized right beside a flop's
    # SI pin, four pads of run T7 left shorts that the router could not clear.
    set pad_y [expr {$y + $eco_pad_row_offset}]
    if {$pad_y > $core_top} {
      set pad_y [expr {$y - $eco_pad_row_offset}]
    }
    incr padded
    insert_buffer -buffer_cell $eco_pad_cell -net [endpoint_net $pin] -load_pins $pin \
      -location [list $x $pad_y] \
      -buffer_name eco_hold_p${eco_pass}_${round}_$padded -net_name eco_hold_net_p${eco_pass}_${round}_$padded
  }
  puts "ECO: round $round padded $padded endpoints"
  incr changes $padded
  if {$padded == 0} {
    break
  }
}

# Strengthen the driver of every net over its slew limit at SS. A buffer
# weaker than a BUFx6f is swapped for one. Where the driver is a stronger
# buffer or another cell, the slew comes from the wire to the far pins: a
# BUFx4 halfway along the route from the driver to the first pin over the
# limit takes over the pins over it. In a trial on run T13's top, swapping the
# drivers of four scan_out ports gave the same slew in every pass, and a BUFx4
# beside the port only moved the miss to its own input. The route keeps off
# the macros and partitions: in run T22 the straight midpoint of a spine
# driver and a south port lay over a partition, the buffer was legalized
# 57 um away into the spine, and it drove 178 um of wire to the port at
# 317 ps.
set core [$block getCoreArea]
set core_box [lmap dbu [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $dbu}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $dbu}]
  }
}
set slew_buffers 0
dict for {net_name driver_name} $eco_slew_drivers {
  set driver [find_endpoint $driver_name]
  set net [endpoint_net $driver]
  set driver_cell [get_cells -of_objects $driver]
  set master [get_property $driver_cell ref_name]
  if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_([LRS]L?)$} $master -> drive flavour] && $drive < 6} {
    puts "ECO: $net_name, $master [get_full_name $driver_cell] swapped for BUFx6f"
    replace_cell $driver_cell BUFx6f_ASAP7_75t_$flavour
    continue
  }
  # The pins over the limit other than the driver, or else every load
  set far_pins {}
  foreach pin_name [dict get $eco_slew_pins $net_name] {
    if {$pin_name ne $driver_name} {
      lappend far_pins [find_endpoint $pin_name]
    }
  }
  if {[llength $far_pins] == 0} {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lappend far_pins $pin
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend far_pins $port
    }
  }
  lassign [endpoint_xy $driver] driver_x driver_y
  lassign [endpoint_xy [lindex $far_pins 0]] far_x far_y
  lassign $core_box core_x0 core_y0 core_x1 core_y1
  lassign [route_midpoint $driver_x $driver_y $far_x $far_y $macro_boxes] x y
  set x [expr {min(max($x, $core_x0 + 1.0), $core_x1 - 1.0)}]
  set y [expr {min(max($y, $core_y0 + 1.0), $core_y1 - 1.0)}]
  incr slew_buffers
  puts [format "ECO: %s, BUFx4 at (%.1f, %.1f) for %d far pins of %s %s" $net_name $x $y \
    [llength $far_pins] $master [get_full_name $driver_cell]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -load_pins $far_pins \
    -location [list $x $y] \
    -buffer_name eco_slew_p${eco_pass}_$slew_buffers -net_name eco_slew_net_p${eco_pass}_$slew_buffers
}
incr changes [dict size $eco_slew_drivers]

# Stop when nothing was found to repair: the input stands as the result
if {$changes == 0} {
  set result [open $result_file w]
  puts $result "converged $eco_in"
  close $result
  puts "ECO: pass $eco_pass found nothing to repair on $eco_in"
  exit
}
puts [format "ECO repaired FF: hold %.1f ps on estimates for the new wires" [worst_hold]]

# Legalize only what the repair added or resized, one site clear of every
# other cell. A pad that abutted its flop took the SI pin's last access point
# (DRT-1231).
set locked {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend moved [$inst getName]
  }
}
if {[llength $moved] > 0} {
  set_placement_padding -instances [get_cells $moved] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins, or whose cells, changed
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    dict set changed_cells $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: [dict size $changed_cells] cells added or resized, $rerouted nets to route again"

# Route the changed nets
global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt

# Route in detail. The router can stop on a pin of an untouched net that has
# lost its access point (DRT-1231), or end with a few shorts beside a new
# cell. Take the wires of those nets off and run it again.
set drc_report $out/reports/eco_drc.rpt
set last_nets {}
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  file delete -force $drc_report
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $detailed_route_iterations -verbose 1} message]
  set route_log [utl::teeStringEnd]
  set nets {}
  set shifted {}
  if {$failed} {
    if {![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
      error "ECO: detailed routing failed: $message"
    }
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    lappend nets [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    puts "ECO: $pin_name has no access point"
  } elseif {[file exists $drc_report]} {
    # Free the marker's nets and every signal net that has a cell or a route
    # guide within 2 um of it, since routing the marker's own nets again gave
    # the same shorts
    set report [open $drc_report]
    set text [read $report]
    close $report
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
    set margin [ord::microns_to_dbu 2]
    foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
      set left [expr {[ord::microns_to_dbu $x0] - $margin}]
      set bottom [expr {[ord::microns_to_dbu $y0] - $margin}]
      set right [expr {[ord::microns_to_dbu $x1] + $margin}]
      set top [expr {[ord::microns_to_dbu $y1] + $margin}]
      foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach guide [$net getGuides] {
          set box [$guide getBox]
          if {[$box xMin] <= $right && [$box xMax] >= $left && [$box yMin] <= $top && [$box yMax] >= $bottom} {
            lappend nets $net
            break
          }
        }
      }
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] > $right || [$box xMax] < $left || [$box yMin] > $top || [$box yMax] < $bottom
            || [[$inst getMaster] isBlock]} {
          continue
        }
        if {[string match eco_* [$inst getName]]} {
          lappend shifted $inst
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets $net
          }
        }
      }
    }
  }
  if {!$failed && [llength $nets] == 0} {
    break
  }
  set nets [lsort -unique $nets]
  if {$attempt == 4 || (!$failed && $nets eq $last_nets)} {
    puts "ECO: routing markers left after $attempt attempts, see $drc_report"
    break
  }
  set last_nets $nets
  global_route -start_incremental

  # Move the new cells beside a marker ten rows away and legalize them alone
  set shifted [lsort -unique $shifted]
  if {[llength $shifted] > 0} {
    set step [ord::microns_to_dbu 2.7]
    set core [$block getCoreArea]
    foreach inst $shifted {
      lassign [$inst getLocation] x y
      set y [expr {$y + $step < [$core yMax] - $step ? $y + $step : $y - $step}]
      $inst setLocation $x $y
      puts "ECO: moving [$inst getName] beside a marker"
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $shifted $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }

  foreach net [lsort -unique $nets] {
    puts "ECO: routing [$net getName] again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}
write_db $out/$eco_out.odb
set result [open $result_file w]
puts $result "changed $eco_out $changes"
close $result
