# Hand-off timing sessions

set level $::env(LEVEL)
set handoff $::env(HANDOFF)
set folder $handoff/$level
set corners {SS TT FF}
source flow/platform.tcl
source flow/$level/config.tcl

# Quiet the kit's timing groups on output pins, thousands of lines a corner
sta::suppress_msg_id 1212

proc progress {message} {
  puts "handoff $::level: $message"
}

# Read the cells, the SRAM views and the hardened blocks' hand-off Liberty at every corner
proc read_libraries {} {
  global corners macros hardened handoff lib_dir
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [cell_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach macro $macros {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
    foreach block $hardened {
      read_liberty -corner $corner $handoff/$block/${block}_$corner.lib
    }
  }
  progress "read the cells at [join $corners {, }], [llength $macros] SRAM views and [llength $hardened] hardened blocks"
}

# Write what the constraints do to the design: clocks, case values, port slacks and totals
proc write_fingerprint {file_name} {
  # Time the design first, which also works out the generated clocks' waveforms
  set totals {}
  foreach side {max min} {
    lappend totals [format "worst %s %.3f total %.3f" $side \
      [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
  set file [open $file_name w]
  foreach clock [sta::sort_by_name [all_clocks]] {
    set sources [lmap pin [$clock sources] {get_full_name $pin}]
    puts $file [format "clock %s period %.3f waveform {%s} generated %d propagated %d sources {%s}" \
      [get_name $clock] [sta::time_sta_ui [$clock period]] \
      [lmap edge [$clock waveform] {format %.3f [sta::time_sta_ui $edge]}] \
      [$clock is_generated] [$clock is_propagated] [lsort $sources]]
  }
  # Leave out the supply ports, which only the database holds
  foreach port [sta::sort_by_full_name [get_ports *]] {
    if {[get_property $port direction] in {power ground}} {
      continue
    }
    set name [get_full_name $port]
    set case [sta::pin_case_logic_value [sta::get_port_pin $port]]
    set late [get_property $port slack_max]
    set early [get_property $port slack_min]
    puts $file "port $name case $case setup [format_slack $late] hold [format_slack $early]"
  }
  puts $file [join $totals "\n"]
  close $file
}

proc format_slack {slack} {
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return none
  }
  return [format %.3f $slack]
}
