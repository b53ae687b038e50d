# Global placement stage

source flow/setup.tcl
load_settings repair global
read_corner SS
read_db $out/2_floorplan.odb
set_parasitics

# Read the flow constraints and stop on any name that matches nothing
utl::teeStringBegin
read_sdc $sdc_file
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^.*(not found|matched no|no .* matched).*$} $sdc_messages line]} {
  error "constraints: $line"
}

# Limit fanout, so that the scan enable gets a buffer tree rather than a chain
set_max_fanout $max_fanout [current_design]

# Place globally with timing and routability in view
global_placement -density $place_density -timing_driven -routability_driven

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Legalize, so that later checks see cells clear of the macro halos
detailed_placement

# Stop on any unconstrained endpoint
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_messages [utl::teeStringEnd]
if {[regexp -nocase {unconstrained} $setup_messages]} {
  error "constraints leave endpoints unconstrained"
}

write_db $out/3_1_global.odb
