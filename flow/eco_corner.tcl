# ECO findings at one corner

# Each corner is timed in a session of its own, as sign-off times it. With
# two corners loaded, the divided shift clocks took the slow latency up to
# the ring at FF too, and a shift path into a partition read 37 ps better
# than sign-off's figure.
source flow/setup.tcl
source flow/eco_procs.tcl
load_settings repair eco
set corner $::env(CORNER)
set eco_in $::env(ECO_IN)
read_corner $corner
read_db $out/$eco_in.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_dont_use $dont_use_cells

# Estimate every net, then annotate the routed ones with their extraction
set_parasitics
estimate_parasitics -placement
read_spef $out/$eco_in.spef

# Report the routed timing on extracted wires
set setup [[lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
set hold [[lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
puts [format "ECO %s routed %s: setup %.1f ps, hold %.1f ps" $eco_in $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]

# List hold endpoints under the margin
set findings [open $out/eco_$corner.tcl w]
puts $findings "# ECO findings at $corner on $eco_in, written by flow/eco_corner.tcl"
set hold_pins {}
foreach path_end [find_timing_paths -path_delay min -slack_max $eco_hold_margin_ps \
    -group_path_count 2000 -endpoint_path_count 1] {
  lappend hold_pins [get_full_name [$path_end pin]]
}
set hold_pins [lsort -unique $hold_pins]
puts $findings [list dict set eco_hold_pins $corner $hold_pins]
puts "ECO $corner: [llength $hold_pins] hold endpoints under $eco_hold_margin_ps ps"

# List the endpoints with too little setup slack to take a hold pad
if {$corner eq "SS"} {
  set tight {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $eco_pad_setup_floor_ps \
      -group_path_count 100000 -endpoint_path_count 1] {
    dict set tight [get_full_name [$path_end pin]] [format %.1f [sta::time_sta_ui [$path_end slack]]]
  }
  puts $findings [list set eco_setup_tight $tight]
  puts "ECO $corner: [dict size $tight] endpoints under $eco_pad_setup_floor_ps ps of setup slack"
}

# List the drivers of pins over the slew limit
if {$corner eq "SS"} {
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set drivers {}
  set slew_pins {}
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set net [endpoint_net [find_endpoint $pin_name]]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver ne ""} {
      dict set drivers [get_full_name $net] [get_full_name $driver]
      dict lappend slew_pins [get_full_name $net] $pin_name
    }
  }
  puts $findings [list set eco_slew_drivers $drivers]
  puts $findings [list set eco_slew_pins $slew_pins]
  puts "ECO $corner: [dict size $drivers] nets over the slew limit"
}
# List the flow's hold pads behind the trimmed ports, on the routed database only
if {[info exists eco_trim_ports] && $eco_in eq "5_route"} {
  set trim [port_pad_findings $eco_trim_ports]
  puts $findings [list dict set eco_trim $corner $trim]
  puts "ECO $corner: [dict size [lindex $trim 0]] hold pads behind $eco_trim_ports"
}
close $findings
