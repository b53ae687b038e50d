# Floorplan and scan check

set level $::env(LEVEL)
set out build/$level
source flow/platform.tcl
source flow/$level/config.tcl
foreach stage {layers floorplan global} {
  source flow/$level/settings/$stage.tcl
}
source flow/$level/checks.tcl

# Check the given database, else the newest placed one
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} elseif {[file exists $out/3_place.odb] && [file mtime $out/3_place.odb] >= [file mtime $out/3_1_global.odb]} {
  set database $out/3_place.odb
} else {
  set database $out/3_1_global.odb
}
puts "Checking $database against the settings of $level"
read_db $database
set block [ord::get_db_block]
set failures 0

# Print one result and count failures
proc check {ok message} {
  global failures
  if {$ok} {
    puts "  pass  $message"
  } else {
    puts "  FAIL  $message"
    incr failures
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_text {box} {
  return [format "(%.2f %.2f) (%.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Utilization and shape
puts "Size"
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Count macros in for a partition, whose SRAMs share its core, and leave hardened blocks out at the top
if {$check_utilization_basis eq "core"} {
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  set basis "cells and macros over the core"
} else {
  set utilization [expr {$cell_area / ($core_area - $macro_area)}]
  set basis "cells over the core outside the macros"
}
check [expr {$utilization <= $check_max_utilization}] \
  [format "utilization %.1f%% (%s), limit %.0f%%" [expr {100 * $utilization}] $basis [expr {100 * $check_max_utilization}]]
set aspect [expr {$die_width / $die_height}]
check [expr {$aspect >= [lindex $check_aspect 0] && $aspect <= [lindex $check_aspect 1]}] \
  [format "die %.2f x %.2f um, aspect %.2f, allowed %s to %s" $die_width $die_height $aspect {*}$check_aspect]

# Macro orientation, pin side and keep-outs
puts "Macros"

# Name the side of a macro that holds its signal pins
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides [dict create west 0 east 0 south 0 north 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    dict incr sides $nearest
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $sides] 0]
}

set macros_found {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros_found $inst
  if {[lsearch $hardened $master] >= 0} {
    set halo [ord::microns_to_dbu $partition_halo]
    set halo_text $partition_halo
  } elseif {![dict exists $check_macros $master]} {
    check 0 "$name ($master) has no rule in the settings"
    continue
  } else {
    set halo [ord::microns_to_dbu $macro_halo]
    set halo_text $macro_halo
    lassign [dict get $check_macros $master] orientation pin_facing edges
    check [expr {[$inst getOrient] eq $orientation}] "$name turned [$inst getOrient], expected $orientation"
    set side [pin_side $inst]
    check [expr {$side eq $pin_facing}] "$name pins face $side, expected $pin_facing"
    foreach edge $edges {
      set gap [dict get [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] $edge]
      check [expr {abs([microns $gap]) <= 0.1}] [format "%s flush with the core's %s edge (%.3f um)" $name $edge [microns $gap]]
    }
  }

  # Keep-out: a hard blockage over the halo, and no cell inside it
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= max([$box xMin] - $halo, [$core xMin]) && [$area yMin] <= max([$box yMin] - $halo, [$core yMin]) \
        && [$area xMax] >= min([$box xMax] + $halo, [$core xMax]) && [$area yMax] >= min([$box yMax] + $halo, [$core yMax])} {
      set covered 1
    }
  }
  check $covered "$name has a placement blockage over its $halo_text um halo"
  set intruders 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo \
        && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
  check [expr {$intruders == 0}] "$name halo holds no cells ($intruders found)"
}

# Port sides and places along the edges
puts "Ports"

# Return the range along an edge, in microns, that a region rule allows
proc region_range {edge region} {
  global block die_width die_height
  set length [expr {$edge in {bottom top} ? $die_width : $die_height}]
  switch [lindex $region 0] {
    fraction {
      return [list [expr {[lindex $region 1] * $length}] [expr {[lindex $region 2] * $length}]]
    }
    spine {
      set north [[$block findInst [lindex [dict get $::partition_rows north] 0]] getBBox]
      set south [[$block findInst [lindex [dict get $::partition_rows south] 0]] getBBox]
      return [list [microns [$south yMax]] [microns [$north yMin]]]
    }
    between {
      set first [[$block findInst [lindex $region 1]] getBBox]
      set second [[$block findInst [lindex $region 2]] getBBox]
      if {$edge in {bottom top}} {
        return [list [microns [expr {min([$first xMax], [$second xMax])}]] [microns [expr {max([$first xMin], [$second xMin])}]]]
      }
      return [list [microns [expr {min([$first yMax], [$second yMax])}]] [microns [expr {max([$first yMin], [$second yMin])}]]]
    }
  }
  error "unknown region $region"
}

set port_faults {}
set port_count 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set rule {}
  foreach {pattern edge region} $check_ports {
    if {[string match $pattern $name]} {
      set rule [list $edge $region]
      break
    }
  }
  if {$rule eq {}} {
    lappend port_faults "$name has no rule"
    continue
  }
  lassign $rule edge region
  set pins [$port getBPins]
  if {[llength $pins] == 0 || [llength [[lindex $pins 0] getBoxes]] == 0} {
    lappend port_faults "$name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set touches [dict create \
    bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}] \
    left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}]]
  if {![dict get $touches $edge]} {
    lappend port_faults "$name at [box_text $box] is not on the $edge edge"
    continue
  }
  set position [microns [expr {$edge in {bottom top} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]]
  lassign [region_range $edge $region] from to
  if {$position < $from || $position > $to} {
    lappend port_faults [format "%s at %.2f um lies outside %.2f to %.2f um of the %s edge" $name $position $from $to $edge]
    continue
  }
  incr port_count
}
foreach fault [lrange $port_faults 0 9] {
  puts "        $fault"
}
check [expr {[llength $port_faults] == 0}] "$port_count ports on their edges and in their ranges, [llength $port_faults] misplaced"

# Channels between hardened blocks and to the die edge
if {[info exists partition_rows]} {
  puts "Channels"
  set north_row [dict get $partition_rows north]
  set south_row [dict get $partition_rows south]
  foreach {row orientation} [list $north_row R0 $south_row MX] {
    foreach name $row {
      set inst [$block findInst $name]
      check [expr {[$inst getOrient] eq $orientation}] "$name turned [$inst getOrient], expected $orientation"
    }
    set west [[$block findInst [lindex $row 0]] getBBox]
    set east [[$block findInst [lindex $row 1]] getBBox]
    foreach {label gap} [list \
      "west edge to [lindex $row 0]" [microns [expr {[$west xMin] - [$die xMin]}]] \
      "[lindex $row 0] to [lindex $row 1]" [microns [expr {[$east xMin] - [$west xMax]}]] \
      "[lindex $row 1] to east edge" [microns [expr {[$die xMax] - [$east xMax]}]]] {
      check [expr {$gap >= 0 && $gap <= $check_max_channel}] [format "channel %s %.2f um, limit %.1f" $label $gap $check_max_channel]
    }
  }
  set north_box [[$block findInst [lindex $north_row 0]] getBBox]
  set south_box [[$block findInst [lindex $south_row 0]] getBBox]
  set north_gap [microns [expr {[$die yMax] - [$north_box yMax]}]]
  set south_gap [microns [expr {[$south_box yMin] - [$die yMin]}]]
  check [expr {$north_gap >= 0 && $north_gap <= $check_max_channel}] [format "channel north row to north edge %.2f um" $north_gap]
  check [expr {$south_gap >= 0 && $south_gap <= $check_max_channel}] [format "channel south row to south edge %.2f um" $south_gap]
  set spine [microns [expr {[$north_box yMin] - [$south_box yMax]}]]
  check [expr {$spine >= [lindex $check_spine 0] && $spine <= [lindex $check_spine 1]}] \
    [format "spine %.2f um tall, allowed %s to %s" $spine {*}$check_spine]
}

# Routing and supply layers
puts "Layers"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
check [expr {[$block getMaxRoutingLayer] <= $top_level}] \
  "routing limited to level [$block getMaxRoutingLayer], top signal layer $top_routing_layer"
set high_pins 0
set high_wires 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set limit [expr {$supply ? $supply_level : $top_level}]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          incr high_pins
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $limit} {
        incr high_wires
      }
    }
  }
  set wire [$net getWire]
  if {!$supply && $wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} {
        incr high_wires
      }
    }
  }
}
check [expr {$high_pins == 0}] "no pin above its layer limit ($high_pins found)"
check [expr {$high_wires == 0}] "no wire above its layer limit ($high_wires found)"
set supply_pin_layers {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        dict set supply_pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
check [expr {[lsort [dict keys $supply_pin_layers]] eq [lsort $check_supply_pin_layers]}] \
  "supply pins on [lsort [dict keys $supply_pin_layers]], expected $check_supply_pin_layers"

# Scan chains traced through the netlist
puts "Scan"

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}]
}

# Follow a net through buffers and inverters to the scan inputs and output ports that it reaches
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
        lappend found [list port [$port getName]]
      }
    }
  }
  return $found
}

# Name the clock root of a flop, tracing back through buffers and inverters
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set cell [$driver getInst]
    if {![is_repeater $cell]} {
      return [$net getName]
    }
    set input [lindex [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$input getNet]
  }
  return unclocked
}

# Trace every chain from its scan input port
set chained [dict create]
set chain_faults {}
set traced {}
for {set index $scan_port_offset} {$index < $scan_port_offset + $scan_ports} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$index\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set members {}
  set roots {}
  set end ""
  while {1} {
    set loads [lsearch -all -inline -index 0 [scan_loads $net] flop]
    set ports [lsearch -all -inline -index 0 [scan_loads $net] port]
    if {[llength $loads] + [llength $ports] != 1} {
      lappend chain_faults "chain $index branches or stops after [llength $members] flops ([llength $loads] scan inputs, [llength $ports] ports)"
      break
    }
    if {[llength $ports] == 1} {
      set end [lindex $ports 0 1]
      break
    }
    set inst [lindex $loads 0 1]
    if {[dict exists $chained [$inst getName]]} {
      lappend chain_faults "chain $index loops back to [$inst getName]"
      break
    }
    dict set chained [$inst getName] $index
    lappend members $inst
    dict set roots [clock_root $inst] 1
    set net [[$inst findITerm QN] getNet]
  }
  set length [llength $members]
  lappend traced [list $index $length]
  if {$end ne "" && $end ne "scan_out\[$index\]"} {
    lappend chain_faults "chain $index ends at $end"
  }
  if {$length > $scan_max_length} {
    lappend chain_faults "chain $index holds $length flops, more than $scan_max_length"
  }
  if {[dict size $roots] > 1} {
    lappend chain_faults "chain $index mixes clock groups: [dict keys $roots]"
  }
  foreach inst $members {
    foreach pattern $scan_plain {
      if {[string match $pattern [$inst getName]]} {
        lappend chain_faults "chain $index holds [$inst getName], which must stay out of scan"
      }
    }
  }
}

# Every flop is in a chain unless the settings keep it plain
set loose 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_scan_flop $inst]} {
    if {![dict exists $chained [$inst getName]]} {
      incr loose
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    set listed 0
    foreach pattern $scan_plain {
      if {[string match $pattern [$inst getName]]} {
        set listed 1
      }
    }
    if {$listed} {
      incr plain
    } else {
      lappend chain_faults "[$inst getName] ($master) is neither scanned nor listed as plain"
    }
  }
}
if {$loose > 0} {
  lappend chain_faults "$loose scan flops lie in no chain"
}

# The hand-off description agrees with the traced chains
set described {}
set file [open $out/scan_chains.txt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+) \S+ \S+ group \S+ length (\d+)} $line -> index length]} {
    lappend described [list $index $length]
  }
}
close $file
if {$described ne $traced} {
  lappend chain_faults "scan_chains.txt does not match the traced chains"
}

foreach fault [lrange $chain_faults 0 9] {
  puts "        $fault"
}
set lengths [lmap entry $traced {lindex $entry 1}]
check [expr {[llength $chain_faults] == 0}] [format "%d chains, %d flops, longest %d, %d plain flops, %d faults" \
  [llength $traced] [dict size $chained] [tcl::mathfunc::max {*}$lengths 0] $plain [llength $chain_faults]]

if {$failures > 0} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
