# Scan flop swap

set block [ord::get_db_block]
set scan_masters [dict create \
  DFFHQN [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] \
  DFFLQN [[ord::get_db] findMaster SDFLx1_ASAP7_75t_L]]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Replace each flop by its scan twin, keeping its name and nets
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set family [string range $master_name 0 5]
  if {![dict exists $scan_masters $family]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_plain {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend plain $name
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [dict get $scan_masters $family] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

puts "Scan swap: $swapped flops to scan flops, [llength $plain] kept plain"
foreach name $plain {
  puts "  plain $name"
}
