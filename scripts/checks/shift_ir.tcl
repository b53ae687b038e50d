# Shift-mode power and static IR drop

set level $::env(CHECK_LEVEL)
set out $::env(OUT)
set scale $::env(POWER_SCALE)
set start [clock seconds]
source $out/inputs.tcl

proc progress {message} {
  global start level
  puts [format "shift_ir %s: %s (%d s)" $level $message [expr {[clock seconds] - $start}]]
}

# Read the slow corner, as the sign-off power check does
source flow/platform.tcl
foreach lib [cell_libs SS] {
  read_liberty $lib
}
foreach macro $macro_views {
  read_liberty $lib_dir/$macro.lib
}
if {$level eq "firn_ddm"} {
  read_liberty build/dematch_partition/dematch_partition_SS.lib
}
read_db $database
if {$spef ne ""} {
  read_spef $spef
  set ::clock_tree_built 1
}
read_sdc constraints/$level.shift.sdc
progress "read $database"

# Annotate the shift activity
read_vcd -scope $scope $vcd

# Give every net that the VCD names its activity at the net's driver.
# read_vcd matches only port and pin names, and the scan simulation
# dumps the netlist's nets.
set activities [open $out/activity.tsv]
set per_unit [sta::time_ui_sta 1.0]
set applied 0
set unknown 0
while {[gets $activities line] >= 0} {
  lassign [split $line "\t"] name density duty
  set net [sta::find_net $name]
  if {$net eq "NULL"} {
    incr unknown
    continue
  }
  foreach pin [sta::net_driver_pins $net] {
    if {![$pin is_top_level_port]} {
      set_power_activity -pins $pin -density [expr {$density * $per_unit}] -duty $duty
      incr applied
    }
  }
}
close $activities
progress "set the activity of $applied drivers from the VCD's nets, $unknown nets not in the netlist"
report_power > $out/power.rpt

# Stop when the VCD was written for another netlist. It then names the ports
# only, and every register gets a default activity.
set outputs 0
set annotated 0
foreach pin [get_pins -of_objects [all_registers] -filter "direction==output"] {
  incr outputs
  if {[lindex [get_property $pin activity] 2] eq "user"} {
    incr annotated
  }
}
progress "VCD activity on $annotated of $outputs register outputs"
if {$annotated < $outputs / 2} {
  puts "shift_ir $level: FAIL $vcd gives activity to fewer than half of the register outputs, so it does not match $database"
  exit 2
}
progress "computed the power with $vcd"

# Set each instance's power, scaled, with the SRAMs and partitions at fixed figures
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set table [open $out/power.tsv w]
set totals [dict create cells 0.0 macros 0.0 partitions 0.0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    set watts [dict get $macro_watts $master]
    dict set totals macros [expr {[dict get $totals macros] + $watts}]
  } elseif {$master eq "dematch_partition"} {
    set watts $partition_watts
    dict set totals partitions [expr {[dict get $totals partitions] + $watts}]
  } else {
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL" || [$sta_inst liberty_cell] eq "NULL"} {
      continue
    }
    set watts [lindex [sta::instance_power $sta_inst $scene] 3]
    dict set totals cells [expr {[dict get $totals cells] + $watts}]
  }
  psm::set_inst_power $inst $scene [expr {$scale * $watts}]
}
dict for {group watts} $totals {
  puts $table "${group}_w\t$watts"
}
close $table
progress [format "shift power %.3f mW in cells, %.3f mW in SRAMs, %.3f mW in partitions, scaled by %s" \
  [expr {1e3 * [dict get $totals cells]}] [expr {1e3 * [dict get $totals macros]}] [expr {1e3 * [dict get $totals partitions]}] $scale]

# Use the sign-off IR check's sheet and via resistances, because the kit's
# technology LEF carries none
set tech [ord::get_db_tech]
foreach {layer ohms} $layer_ohms {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Solve each rail from its own sources
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "shift_ir $level: FAIL no net $name"
    exit 2
  }

  # Collect the sources: the block pins on their highest layer, or the bump feed points
  set sources {}
  if {[dict exists $bump_points $name]} {
    set straps {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          lappend straps $box
        }
      }
    }
    foreach point [dict get $bump_points $name] {
      lassign $point layer_name x y
      set x [ord::microns_to_dbu $x]
      set y [ord::microns_to_dbu $y]
      set half [ord::microns_to_dbu [expr {$bump_pad / 2.0}]]
      set found 0
      foreach box $straps {
        if {[[$box getTechLayer] getName] ne $layer_name} continue
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        # Take the part of the strap under the bump's pad
        lappend sources [list [$box getTechLayer] [expr {max([$box xMin], $x - $half)}] [expr {max([$box yMin], $y - $half)}] \
          [expr {min([$box xMax], $x + $half)}] [expr {min([$box yMax], $y + $half)}]]
        set found 1
        break
      }
      if {!$found} {
        puts "shift_ir $level: FAIL no $name strap on $layer_name under the feed point at $point"
        exit 2
      }
    }
  } else {
    set top_level 0
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
        }
      }
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getRoutingLevel] == $top_level} {
            lappend sources [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
  }
  if {![llength $sources]} {
    puts "shift_ir $level: FAIL no source found for $name"
    exit 2
  }

  # Turn the block pins into plain wires and feed the rail at the sources
  # only. The solver would otherwise feed it over every pin shape.
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net check_source]
  }
  set pin [odb::dbBPin_create $port]
  foreach source $sources {
    odb::dbBox_create $pin {*}$source
  }
  $pin setPlacementStatus FIRM
  progress "feeding $name at [llength $sources] sources"

  analyze_power_grid -net $name -voltage_file $out/$name.voltage.csv
  progress "solved $name"
}

set marker [open $out/done w]
close $marker
