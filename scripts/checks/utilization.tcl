# Utilization and threshold flavours of a level

set level $::env(CHECK_LEVEL)
set database $::env(DATABASE)
set utilization_target $::env(UTILIZATION_TARGET)
set utilization_tolerance $::env(UTILIZATION_TOLERANCE)
set slvt_limit $::env(SLVT_LIMIT)
set failures 0

proc check {ok message} {
  global failures
  if {$ok} {
    puts "  pass  $message"
  } else {
    puts "  FAIL  $message"
    incr failures
  }
}

# Read the final layout
if {![file exists $database]} {
  puts "utilization $level: FAIL missing $database"
  exit 2
}
puts "utilization $level: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "utilization $level: FAIL $database holds no block"
  exit 2
}

# Sum cell and macro areas, and count cells by flavour
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set fill_count 0
set tap_count 0
set counts [dict create L 0 R 0 SL 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![$master isCore]} {
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    incr fill_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    incr tap_count
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "utilization %s: core %.1f um2, cells %.1f um2, macros %.1f um2" $level $core_area $cell_area $macro_area]
puts [format "utilization %s: %d cells counted, %d taps and %d fill or decap cells left out" $level $cells $tap_count $fill_count]

# Judge the utilization of the core, macros included
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set outside [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "utilization %s: %.1f%% of the core with the macros, %.1f%% of the core outside them" $level $utilization $outside]
if {$utilization_target ne ""} {
  check [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "utilization %.1f%%, target %.1f%% within %.1f" $utilization $utilization_target $utilization_tolerance]
}

# Judge the share of SLVT cells
foreach flavour {L R SL other} {
  set count [dict get $counts $flavour]
  if {$flavour eq "other" && $count == 0} {
    continue
  }
  puts [format "utilization %s: %-5s %6d cells, %5.1f%%" $level [expr {$flavour eq "other" ? "other" : "${flavour}VT"}] \
    $count [expr {100.0 * $count / max($cells, 1)}]]
}
set slvt_share [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]
check [expr {$cells > 0}] "$cells standard cells found"
check [expr {$slvt_share <= $slvt_limit}] [format "SLVT share %.2f%%, limit %.1f%%" $slvt_share $slvt_limit]

if {$failures} {
  puts "utilization $level: FAIL ($failures)"
  exit 1
}
puts "utilization $level: PASS"
