# Sign SRAM access check

set level firn_ddm
set out build/$level
source flow/platform.tcl
source flow/$level/config.tcl
source flow/$level/settings/layers.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/2_floorplan.odb"}]
puts "Checking pin access and supply vias of the sign SRAMs in $database"
read_db $database
set block [ord::get_db_block]
set failures 0

# Find the sign SRAMs
set signs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend signs $inst
  }
}
if {[llength $signs] == 0} {
  puts "Sign SRAM access: no fakeram_256x64 in $database"
  exit 1
}

# Write the layout for the picture
write_def $out/sign_sram_access.def

# Count the supply vias that land on each SRAM's M4 pins
foreach inst $signs {
  set box [$inst getBBox]
  foreach supply {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $supply] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M4"} {
          continue
        }
        lassign [$wire getViaXY] x y
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          incr vias
        }
      }
    }
    puts "  [$inst getName] $supply: $vias vias from its M4 pins"
    if {$vias == 0} {
      incr failures
    }
  }
}

set_routing_layers -signal M2-$top_routing_layer
set_thread_count 4

# Cut the floorplan down to the cells and supply shapes within 5 um of the SRAMs. Pin access on the
# whole top runs for well over half an hour, and nothing farther away can reach the SRAM pins.
set margin [ord::microns_to_dbu 5.0]
set xs {}
set ys {}
foreach inst $signs {
  set box [$inst getBBox]
  lappend xs [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]
  lappend ys [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]
}
set window [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
proc outside {window box} {
  lassign $window left bottom right top
  return [expr {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top}]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    odb::dbNet_destroy $net
  }
}
set kept 0
foreach inst [$block getInsts] {
  if {[outside $window [$inst getBBox]]} {
    odb::dbInst_destroy $inst
  } else {
    incr kept
  }
}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach wire [$swire getWires] {
      if {[outside $window $wire]} {
        odb::dbSBox_destroy $wire
      }
    }
  }
}
puts "  kept $kept instances and the supply shapes near the SRAMs"

# Give every SRAM signal pin a net of its own
set probes 0
foreach inst $signs {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      odb::dbITerm_connect $iterm [odb::dbNet_create $block sign_probe_[incr probes]]
    }
  }
}

# Find access points for all of them at once, as the router will
utl::teeStringBegin
set stopped [catch {pin_access}]
set messages [utl::teeStringEnd]
set off_track [llength [regexp -all -inline {DRT-0419} $messages]]
regexp {#macroNoAp\s*=\s*(\d+)} $messages -> no_access
puts "  pin access on $probes pins: [expr {$stopped ? "stopped" : "finished"}], $off_track pins with no track through their center"
incr failures $off_track

# Name the pins that the router reported without an access point
set refused {}
foreach {line pin} [regexp -all -inline -line {No access point for \S+/(\S+) } $messages] {
  lappend refused $pin
}
if {!$stopped && (![info exists no_access] || $no_access > 0)} {
  puts "  router reported [expr {[info exists no_access] ? $no_access : "no count of"}] macro pins without access"
  incr failures
}

# Count the pins with an access point. The router stops at the first pin without one, and then each pin
# is probed alone on its own net.
foreach inst $signs {
  set reached 0
  set missed {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$stopped} {
      set net [$iterm getNet]
      odb::dbITerm_disconnect $iterm
      set alone [odb::dbNet_create $block sign_probe_alone]
      foreach other [$block getNets] {
        if {[string match sign_probe_* [$other getName]] && $other ne $alone} {
          odb::dbNet_destroy $other
        }
      }
      odb::dbITerm_connect $iterm $alone
      utl::redirectStringBegin
      set blocked [catch {pin_access}]
      utl::redirectStringEnd
      odb::dbNet_destroy $alone
    } else {
      set blocked [expr {[lsearch -exact $refused [[$iterm getMTerm] getName]] >= 0}]
    }
    if {$blocked} {
      lappend missed [[$iterm getMTerm] getName]
    } else {
      incr reached
    }
  }
  set shown [lrange $missed 0 7]
  if {[llength $missed] > 8} {
    lappend shown ...
  }
  puts [format "  %s %s: %d signal pins reached, %d without access %s" \
    [$inst getName] [$inst getOrient] $reached [llength $missed] $shown]
  incr failures [llength $missed]
}

if {$failures > 0} {
  puts "Sign SRAM access: $failures failed"
  exit 1
}
puts "Sign SRAM access: every pin reached and both supplies joined"
