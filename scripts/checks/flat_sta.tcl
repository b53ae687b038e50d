# Flat timing session

set level $::env(CHECK_LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set partition_netlist $::env(PARTITION_NETLIST)
set partition_spef $::env(PARTITION_SPEF)
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
set start [clock seconds]
file mkdir $out
file delete -force $out/done

proc progress {message} {
  global start
  puts [format "flat %s %s: %s (%d s)" $::corner $::mode $message [expr {[clock seconds] - $start}]]
}

proc stop {message} {
  puts "flat $::corner $::mode: FAIL $message"
  exit 2
}

# Take the port budgets' reference registers from sign-off's session of this
# mode and corner. Sign-off times the partitions by their views, so its mean
# clock arrival leaves their registers out, and a mean taken over the flat
# slice lay 15.7 ps later in run T15.
set references [dict create]
if {$::env(REFERENCE_SDC) ne ""} {
  set reference_sdc $::env(REFERENCE_SDC)
  if {![file exists $reference_sdc]} {
    stop "missing $reference_sdc"
  }
  set file [open $reference_sdc]
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    if {![regexp {^set_(input|output)_delay } $line] || ![string match {*-clock *} $line]} {
      continue
    }
    if {![regexp {\-clock \[get_clocks \{?([^\]\} ]+)\}?\]} $line -> clock_name]} {
      stop "unparsed clock in $reference_sdc: $line"
    }
    # A clock whose registers all lie in views has no reference pin in sign-off
    if {![string match {*-reference_pin*} $line]} {
      if {![dict exists $references $clock_name]} {
        dict set references $clock_name ""
      }
      continue
    }
    if {![regexp {\-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\]\s]+))\]} $line -> braced bare]} {
      stop "unparsed reference in $reference_sdc: $line"
    }
    set pin_name "$braced$bare"
    set known [expr {[dict exists $references $clock_name] ? [dict get $references $clock_name] : ""}]
    if {$known ne "" && $known ne $pin_name} {
      stop "$reference_sdc refers $clock_name to both $known and $pin_name"
    }
    dict set references $clock_name $pin_name
  }
  dict for {clock_name pin_name} $references {
    progress "port budgets of $clock_name count from [expr {$pin_name eq "" ? "its edge" : $pin_name}], as in sign-off"
  }
}

# Check the inputs
set inputs [list $partition_netlist]
if {$partition_spef ne ""} {
  lappend inputs $partition_spef
}
if {$level eq "firn_ddm"} {
  lappend inputs $top_netlist
  if {$top_spef ne ""} {
    lappend inputs $top_spef
  }
}
foreach input $inputs {
  if {![file exists $input]} {
    stop "missing $input"
  }
}

# Read one corner of the cells and every SRAM view
source flow/platform.tcl
sta::suppress_msg_id 1212
sta::suppress_msg_id 198
foreach lib [cell_libs $corner] {
  read_liberty $lib
}
set macros {fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64 fakeram_256x64}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
progress "read [llength [cell_libs $corner]] cell libraries and [llength $macros] SRAM views"

# Link the slice flat, or the partition alone
read_verilog $partition_netlist
if {$level eq "firn_ddm"} {
  read_verilog $top_netlist
}
if {![link_design $level]} {
  stop "could not link $level"
}
progress "linked $level"

# Annotate the wires, the partition once for each copy
set ideal 0
if {$level eq "firn_ddm"} {
  if {$top_spef eq ""} {
    set ideal 1
    puts "flat $corner $mode: no top SPEF, so the clocks stay ideal (development run only)"
  } else {
    read_spef $top_spef
  }
  if {$partition_spef ne ""} {
    foreach partition $partitions {
      read_spef -path $partition $partition_spef
    }
  }
} elseif {$partition_spef ne ""} {
  read_spef $partition_spef
} else {
  set ideal 1
}

# Count the drivers that the SPEFs left without parasitics
report_parasitic_annotation > $out/annotation.txt
set report [open $out/annotation.txt]
set annotation [read $report]
close $report
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "could not read $out/annotation.txt"
}
progress "read the parasitics, $unannotated drivers unannotated and $partial partially"

if {!$ideal} {
  # Replace at_mean_arrival once the SDC has sourced it
  proc take_reference {command code result operation} {
    if {[file tail [lindex $command 1]] ne "sdc.tcl"} {
      return
    }
    proc ::at_mean_arrival {clock} {
      if {![dict exists $::references $clock]} {
        stop "sign-off's constraints give no reference pin for $clock"
      }
      if {[dict get $::references $clock] eq ""} {
        return [list -clock $clock]
      }
      set pin [sta::find_pin [dict get $::references $clock]]
      if {$pin eq "NULL" || $pin eq ""} {
        stop "no pin [dict get $::references $clock] in the flat netlist"
      }
      return [list -clock $clock -reference_pin $pin]
    }
  }
  trace add execution source leave take_reference
}

# Read the mode's sign-off constraints
if {!$ideal} {
  set ::clock_tree_built 1
}
read_sdc constraints/$level.$mode.sdc
progress "read constraints/$level.$mode.sdc"

# Check that the derates reached the session
write_sdc $out/effective.sdc
set effective [open $out/effective.sdc]
set derates {}
foreach line [split [read $effective] "\n"] {
  if {[regexp {^set_timing_derate\s+(-early|-late)\s+([0-9.]+)\s*$} $line -> side value]} {
    dict set derates $side $value
  }
}
close $effective

# Slack of the mode
set summary [open $out/timing.tsv w]
puts $summary "ideal\t$ideal"
puts $summary "unannotated\t$unannotated"
puts $summary "partial\t$partial"
dict for {side value} $derates {
  puts $summary "derate$side\t$value"
}
foreach {check path_delay} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $path_delay]]
  puts $summary [format "%s_wns\t%.2f" $check $wns]
  puts $summary [format "%s_tns\t%.2f" $check $tns]
  progress [format "%s WNS %.1f ps, TNS %.1f ps" $check $wns $tns]
}
close $summary

report_checks -path_delay max -group_path_count 10 -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold.rpt

# Find the worst paths across a partition boundary
if {$level eq "firn_ddm"} {
  set boundary_pins [get_pins [lmap partition $partitions {string cat $partition /*}]]
  set table [open $out/boundary.tsv w]
  foreach {check path_delay} {setup max hold min} {
    set path_ends [find_timing_paths -path_delay $path_delay -through $boundary_pins \
      -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    foreach path_end $path_ends {
      # Start at the launching register's clock pin, so that the clock path is left out
      set pins [lreverse [[$path_end path] pins]]
      for {set index 0} {$index < [llength $pins]} {incr index} {
        if {[get_property [lindex $pins $index] is_register_clock]} {
          set pins [lrange $pins $index end]
          break
        }
      }
      set route {}
      foreach pin $pins {
        set domain top
        regexp {^(u_partition[0-3])/} [get_full_name $pin] -> domain
        if {[lindex $route end] ne $domain} {
          lappend route $domain
        }
      }
      puts $table [format "%s\t%.2f\t%s\t%s\t%s" $check [sta::time_sta_ui [$path_end slack]] \
        [get_full_name [lindex $pins 0]] [get_full_name [$path_end pin]] [join $route " > "]]
    }
    report_checks -path_delay $path_delay -through $boundary_pins -group_path_count 5 -digits 1 > $out/boundary_$check.rpt
  }
  close $table
  progress "wrote the worst paths across the partition boundaries"
}

# List the clock arrival at every register and SRAM clock pin
set clock_pins [all_registers -clock_pins]
foreach instance [get_cells -hierarchical -filter "ref_name=~fake*"] {
  foreach pin [get_pins -of_objects $instance -filter "direction==input"] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    }
  }
}
set table [open $out/clock_pins.tsv w]
puts $table "pin\tcell\tclocks\tearly_ps\tlate_ps"
foreach pin [lsort -unique $clock_pins] {
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  puts $table [join [list [get_full_name $pin] $cell [join $clocks ,] $early $late] "\t"]
}
close $table
progress "listed the clock arrival at [llength [lsort -unique $clock_pins]] clock pins"

# List the settling delay from test_mode and scan_en to every scan enable pin
# and group multiplexer select. Every mode holds both pins by case analysis, so
# free them last, with a zero input delay from the clk edge.
if {$level eq "firn_ddm" && $mode eq "func"} {
  set static_inputs [get_ports {test_mode scan_en}]
  unset_case_analysis $static_inputs
  set_input_delay -clock clk 0 $static_inputs
  set targets {}
  foreach instance [get_cells -hierarchical -filter "ref_name=~SDFH*"] {
    lappend targets scan_enable "[get_full_name $instance]/SE"
  }
  set multiplexers [get_cells -hierarchical *u_group_mux*u_mux]
  if {[llength $multiplexers] != 5} {
    stop "found [llength $multiplexers] group multiplexers, not 5"
  }
  foreach instance $multiplexers {
    lappend targets clock_select "[get_full_name $instance]/A2" clock_select "[get_full_name $instance]/B2"
  }
  set table [open $out/static_pins.tsv w]
  puts $table "pin\tkind\tlate_ps"
  foreach {kind name} $targets {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      stop "no pin $name"
    }
    set late [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$late eq "" || ($fall ne "" && $fall > $late)} {
      set late $fall
    }
    puts $table [join [list $name $kind $late] "\t"]
  }
  close $table
  progress "listed the delay from test_mode and scan_en to [expr {[llength $targets] / 2}] pins"
}

set marker [open $out/done w]
close $marker
progress "done"
