# Floorplan stage

source flow/setup.tcl
load_settings layers floorplan
read_corner SS
read_verilog $out/1_synth.v
link_design $design

# Swap flops for scan
source flow/scan_swap.tcl

# Draw the die, macros and pins
source flow/$level/floorplan.tcl

# Check the macros
set core [[ord::get_db_block] getCoreArea]
set placed_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
    error "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend placed_macros $inst
  $inst setPlacementStatus FIRM
}
puts "Macros: [llength $placed_macros] placed inside the core without overlap"

# Insert taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# Build the power grid and check both supplies
source flow/$level/pdn.tcl
pdngen
global_connect
foreach supply {VDD VSS} {
  check_power_grid -net $supply
}

# Tie off constants close to their loads
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]

write_db $out/2_floorplan.odb
