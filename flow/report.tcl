# Stage reports

# Name the RTL unit of a pin: its instance's hierarchy, the level's own logic, or a port
proc rtl_unit {name} {
  set instance [regsub {/[^/]*$} $name ""]
  if {$instance eq $name} {
    return "(port)"
  }
  set separator [string last "." $instance]
  if {$separator < 0} {
    return "(level)"
  }
  return [string range $instance 0 [expr {$separator - 1}]]
}

# Count the cells between a path's start and end
proc logic_depth {path_end} {
  set depth 0
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  return [expr {max($depth - 1, 0)}]
}

# Find where a path starts: the launching register's clock pin, or an input port
proc launch_point {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      return [get_full_name $pin]
    }
  }
  return [get_full_name [lindex $pins 0]]
}

proc report_stage {stage} {
  global out
  set file $out/reports/${stage}_summary.txt
  set summary [open $file w]

  # Slack at the slow corner
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  puts $summary [format "setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]

  # Utilization of the core by cells and macros
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cell_area [instance_area CORE]
  set macro_area [instance_area BLOCK]
  puts $summary [format "core %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

  # Share of each threshold flavour among logic cells
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  set shares {}
  dict for {flavour count} $counts {
    lappend shares [format "%s %d (%.1f%%)" ${flavour}VT $count [expr {100.0 * $count / max($total, 1)}]]
  }
  puts $summary "cells $total: [join $shares {, }]"

  # Worst endpoints with their units and depth, over all paths and between registers and SRAMs only
  foreach view {all internal} {
    set scope {}
    if {$view eq "internal"} {
      set scope [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
    }
    set path_ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 {*}$scope] {
      lappend path_ends [list [$path_end slack] $path_end]
    }
    puts $summary "\nworst endpoints, $view paths (slack ps, depth, start unit -> end unit, start -> end)"
    foreach entry [lrange [lsort -real -index 0 $path_ends] 0 19] {
      set path_end [lindex $entry 1]
      set start [launch_point $path_end]
      set end [get_full_name [$path_end pin]]
      puts $summary [format "%8.1f %3d  %s -> %s  %s -> %s" [sta::time_sta_ui [$path_end slack]] [logic_depth $path_end] \
        [rtl_unit $start] [rtl_unit $end] $start $end]
    }
  }
  close $summary
  puts [exec cat $file]

  # Full reports of the worst paths and of electrical limits
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/reports/${stage}_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/${stage}_electrical.txt
}
