# Turned sign SRAM access check

set level firn_ddm
set out build/$level
source flow/platform.tcl
source flow/$level/config.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/2_floorplan.odb"}]
puts "Checking pin access and supply vias of the sign SRAMs in $database"
read_db $database
set block [ord::get_db_block]
set failures 0

set_routing_layers -signal M2-$top_routing_layer

# Find access points as the router will. The router stops after listing every pin without one, and
# then keeps no access points, so the list is the result when it stops.
utl::teeStringBegin
set stopped [catch {pin_access}]
set messages [utl::teeStringEnd]
set blocked {}
foreach {line pin} [regexp -all -inline -line {No access point for (\S+) } $messages] {
  lappend blocked $pin
}
puts "  pins without access: [expr {[llength $blocked] ? $blocked : "none"}]"
if {$stopped} {
  incr failures
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]

  # Count signal pins with an access point, and name those without
  set reached 0
  set missed {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin "$name/[[$iterm getMTerm] getName]"
    if {[lsearch -exact $blocked $pin] >= 0} {
      lappend missed [[$iterm getMTerm] getName]
    } elseif {[llength [$iterm getPrefAccessPoints]] > 0} {
      incr reached
    }
  }
  if {$stopped} {
    puts [format "  %s %s: without access %s, the others not counted because the router stopped" $name [$inst getOrient] $missed]
  } else {
    puts [format "  %s %s: %d signal pins reached, without access %s" $name [$inst getOrient] $reached $missed]
  }
  if {[llength $missed] > 0} {
    incr failures
  }

  # Count the supply vias that land on the SRAM's M4 pins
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
          set bottom [$via getBottomLayer]
        } else {
          set bottom [$via getBottomLayer]
        }
        if {[$bottom getName] ne "M4"} {
          continue
        }
        lassign [$wire getViaXY] x y
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          incr vias
        }
      }
    }
    puts "  $name $supply: $vias vias from its M4 pins"
    if {$vias == 0} {
      incr failures
    }
  }
}

# Write the layout for the picture
write_def $out/sign_sram_access.def
if {$failures > 0} {
  puts "Sign SRAM access: $failures failed"
  exit 1
}
puts "Sign SRAM access: every pin reached and both supplies joined"
