# Clock arrivals of the top

source flow/setup.tcl
load_settings layers route
set database $::env(DATABASE)
set corners $::env(CORNERS)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set table_file $::env(TABLE)
set start [clock seconds]

proc progress {message} {
  global start
  puts [format "clock_arrivals: %s (%d s)" $message [expr {[clock seconds] - $start}]]
}

# Read a SPEF for one corner a session only, as the SPEF has no corner of its own
if {$spef ne "" && [llength $corners] != 1} {
  error "clock_arrivals: a SPEF is read for one corner a session, not $corners"
}
foreach input [concat $database $spef] {
  if {![file exists $input]} {
    error "clock_arrivals: missing $input"
  }
}

read_corners $corners
read_db $database
set_parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
# Pass clk alone through the group multiplexers, as in functional mode
set_case_analysis 0 [get_ports test_mode]
progress "read $database at $corners"

# Annotate the wires
if {$spef ne ""} {
  read_spef $spef
  progress "read $spef"
} else {
  set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $bottom_clock_layer-$top_routing_layer
  set_global_routing_layer_adjustment $bottom_routing_layer-$top_routing_layer $routing_adjustment
  global_route -congestion_iterations 50
  progress "routed globally"
  estimate_parasitics -global_routing
}

# Collect the data pins of the registers and every input of the macros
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

# Take the early arrival from setup captures and the late one from hold captures
set table [open $table_file w]
puts $table "corner\tgroup\tinstance\tearly_ps\tlate_ps"
foreach corner $corners {
  set arrivals [dict create]
  foreach path_end [find_timing_paths -to $pins -path_delay min_max -scenes $corner \
      -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_name [$path_end target_clk]] ne "clk"} {
      continue
    }
    set name [get_full_name [get_cells -of_objects [$path_end pin]]]
    set side [expr {[$path_end min_max] eq "max" ? "early" : "late"}]
    dict set arrivals $name $side [sta::time_sta_ui [$path_end target_clk_delay]]
  }
  set groups [dict create]
  dict for {name sides} $arrivals {
    if {![dict exists $sides early] || ![dict exists $sides late]} {
      continue
    }
    set group top
    regexp {^(u_partition[0-3])$} $name -> group
    set early [dict get $sides early]
    set late [dict get $sides late]
    puts $table [format "%s\t%s\t%s\t%.2f\t%.2f" $corner $group $name $early $late]
    dict lappend groups $group [list $early $late]
  }

  foreach group {top u_partition0 u_partition1 u_partition2 u_partition3} {
    if {![dict exists $groups $group]} {
      error "clock_arrivals: no clk arrival at $group at $corner"
    }
  }

  # Print each group's extremes and mean midpoint
  dict for {group rows} $groups {
    set earliest [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
    set latest [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]]
    set total 0.0
    foreach row $rows {
      set total [expr {$total + ([lindex $row 0] + [lindex $row 1]) / 2}]
    }
    progress [format "%s %-13s %5d pins, early min %6.1f ps, late max %6.1f ps, mean midpoint %6.1f ps" \
      $corner $group [llength $rows] $earliest $latest [expr {$total / [llength $rows]}]]
  }
}
close $table
progress "wrote $table_file"
