# Hand-off readback of the abstract

set level $::env(LEVEL)
set folder $::env(HANDOFF)/$level
source flow/platform.tcl
set failures 0

proc fail {message} {
  incr ::failures
  puts "handoff $::level: FAIL $message"
}

# Read the kit's technology and the block's abstract
read_lef $tech_lef
read_lef $folder/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  puts "handoff $level: FAIL $folder/$level.lef has no macro $level"
  exit 1
}
if {[$master getType] ne "BLOCK"} {
  fail "$level is of class [$master getType], not BLOCK"
}
puts "handoff $level: read $level.lef, [ord::dbu_to_microns [$master getWidth]] by [ord::dbu_to_microns [$master getHeight]] um"

# List the pins with the metal levels of their shapes
set pins {}
set top_metal 0
foreach term [$master getMTerms] {
  set metal_levels {}
  foreach mpin [$term getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend metal_levels [$layer getRoutingLevel]
      }
    }
  }
  if {![llength $metal_levels]} {
    fail "pin [$term getName] has no shape on a metal layer"
    continue
  }
  dict set pins [$term getName] [$term getSigType]
  set top_metal [tcl::mathfunc::max $top_metal {*}$metal_levels]
}

# Compare the signal pins with the typical Liberty, and find the supply pins
read_liberty $folder/${level}_TT.lib
set cell [get_lib_cells ${level}_TT/$level]
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  if {[$pin is_bus] || $name in {VDD VSS}} {
    continue
  }
  if {![dict exists $pins $name]} {
    fail "$name of ${level}_TT.lib is no pin of the abstract"
  }
  dict unset pins $name
}
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $name] || [dict get $pins $name] ne $use} {
    fail "no $use pin $name"
  }
  dict unset pins $name
}
if {[dict size $pins]} {
  fail "pins [dict keys $pins] are in the abstract only"
}
puts "handoff $level: pins match ${level}_TT.lib, supply pins VDD and VSS present"

# Check obstructions on every metal layer up to the highest pin layer
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
    dict set blocked [$layer getRoutingLevel] [$layer getName]
  }
}
for {set routing_level 1} {$routing_level <= $top_metal} {incr routing_level} {
  if {![dict exists $blocked $routing_level]} {
    fail "no obstruction on metal level $routing_level"
  }
}
puts "handoff $level: obstructions on [join [dict values [lsort -stride 2 -integer $blocked]] { }], pins up to metal level $top_metal"

if {$failures} {
  puts "handoff $level: FAIL $failures problems in $level.lef"
  exit 1
}
puts "handoff $level: abstract read back"
