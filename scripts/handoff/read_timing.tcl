# Hand-off readback of the timing views

source scripts/handoff/session.tcl
set mode $::env(MODE)
set logs $::env(LOGS)
file mkdir $logs
set failures 0

proc fail {message} {
  incr ::failures
  puts "handoff $::level: FAIL $message"
}

read_libraries

# Link the hand-off netlist and annotate it with the hand-off SPEF at every corner
read_verilog $folder/$level.v
if {![link_design $level]} {
  puts "handoff $level: FAIL could not link $folder/$level.v"
  exit 1
}
foreach corner $corners {
  read_spef -corner $corner $folder/$level.spef
}
progress "linked $level.v and read $level.spef at every corner"

# Check that every driver left without parasitics drives no load, so there is no wire to annotate
proc loadless {pin} {
  set net [$pin net]
  return [expr {$net eq "NULL" || ([llength [get_pins -of_objects $net]] == 1 && ![llength [get_ports -quiet -of_objects $net]])}]
}

set annotation $logs/$mode.annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set counts {}
set unloaded 0
set report [open $annotation]
foreach line [split [read $report] "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    dict set counts $section $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$section ne "unannotated" || $pin eq "NULL" || ![loadless $pin]} {
      fail "$section driver $name has loads without parasitics"
    } else {
      incr unloaded
    }
  } elseif {$line ne ""} {
    fail "unread line in $annotation: $line"
  }
}
close $report
if {[dict size $counts] != 2} {
  fail "no driver counts in $annotation"
}
progress "SPEF leaves $unloaded drivers without parasitics, none of which drives a load"

# Check the block's own Liberty of every corner against the netlist's ports
set directions {}
foreach port [get_ports *] {
  dict set directions [get_full_name $port] [get_property $port direction]
}
set port_names [dict keys $directions]
foreach corner $corners {
  set lib $folder/${level}_$corner.lib
  read_liberty -corner $corner $lib
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {$cell eq ""} {
    fail "$lib has no cell $level in library ${level}_$corner"
    continue
  }
  set pin_names {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus]} {
      continue
    }
    set name [get_name $pin]
    lappend pin_names $name
    set direction [get_property $pin direction]
    if {[dict exists $directions $name] && [dict get $directions $name] ne $direction} {
      fail "$lib gives $name direction $direction, the netlist [dict get $directions $name]"
    }
  }

  # Expect exactly the netlist's ports and the two supply pins, which write_timing_model writes as plain inputs
  set extra {}
  foreach name $pin_names {
    if {$name ni $port_names} {
      lappend extra $name
    }
  }
  if {[lsort $extra] ne {VDD VSS}} {
    fail "$lib has pins {$extra} beyond the netlist's ports, not VDD and VSS"
  }
  foreach name $port_names {
    if {$name ni $pin_names} {
      fail "$lib has no pin $name"
    }
  }
  set arcs [llength [$cell timing_arc_sets]]
  if {$arcs == 0} {
    fail "$lib has no timing arcs"
  }
  progress "read $lib, [llength $pin_names] pins and $arcs arc sets"
}

# Read the mode's constraints and record what they do
set sdc $folder/$level.$mode.sdc
read_sdc $sdc
progress "read $sdc"
write_fingerprint $logs/$mode.readback.txt
progress "wrote $logs/$mode.readback.txt"

if {$failures} {
  puts "handoff $level: FAIL $failures problems in the timing views, $mode mode"
  exit 1
}
puts "handoff $level: timing views and $mode constraints read back"
