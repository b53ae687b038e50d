# Scan stitching by location

set block [ord::get_db_block]

# Collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
set chain_count [expr {($flop_count + $scan_max_length - 1) / $scan_max_length}]
# Stitch over-long chains rather than stop, so that placement can go on. The floorplan check fails on them.
if {$chain_count > $scan_ports} {
  utl::warn FLW 1 "$flop_count scan flops need $chain_count chains of at most $scan_max_length, but the level has $scan_ports scan ports"
}
set chain_count $scan_ports

# Split the flops into vertical strips of equal count, one chain each
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $flops $first $last]

  # Run up the west half of the strip and back down the east half, so both ends lie near the port edge
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set order {}
  foreach flop [concat $up $down] {
    lappend order [lindex $flop 0]
  }
  lappend chains $order
}

# Return the net on a port, creating one if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Take a scan output port off its tie and give it a net of its own
proc free_output {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $port disconnect

    # Remove the tie, and the buffer that synthesis put between the tie and the port, once they drive nothing
    while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
      set driver [lindex [$old_net getITerms] 0]
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set input_net NULL
      if {[string match BUF* $master]} {
        set input_net [[$inst findITerm A] getNet]
      } elseif {![string match TIE* $master]} {
        break
      }
      puts "Scan stitch: removing $master [$inst getName], which fed only $name"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old_net
      set old_net $input_net
    }
  }
  set net [odb::dbNet_create $block "${name}_chain"]
  $port connect $net
  return $net
}

# Wire each chain from its scan_in port through its flops to its scan_out port
set description [open $out/scan_chains.txt w]
puts $description "# level $design, $chain_count chains, $flop_count scan flops"
puts $description "# polarity is that of the flop's state against the bit at its scan_in port"
puts $description "# instance names are given without Verilog escapes"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_index [expr {$chain + $scan_port_offset}]
  set order [lindex $chains $chain]
  set length [llength $order]
  set previous [port_net "scan_in\[$port_index\]"]
  set position 0
  set lines {}
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set polarity [expr {$position % 2 ? "inverted" : "true"}]
    lappend lines "  $position $polarity [string map {\\ {}} [$inst getName]]"
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
    incr position
  }
  set output_net [free_output "scan_out\[$port_index\]"]
  set driver [lindex $order end]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $buffer_cell 0]] "scan_out_buffer_$port_index"]
  [$buffer findITerm [lindex $buffer_cell 1]] connect $previous
  [$buffer findITerm [lindex $buffer_cell 2]] connect $output_net
  set box [$driver getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set output_polarity [expr {$length % 2 ? "inverted" : "true"}]
  puts $description "chain $port_index scan_in\[$port_index\] scan_out\[$port_index\] group $scan_group length $length output $output_polarity"
  puts $description [join $lines "\n"]
}

# Name the chains that pass through hardened blocks
foreach {instance first_port ports} $scan_pass_through {
  for {set index 0} {$index < $ports} {incr index} {
    set port_index [expr {$first_port + $index}]
    puts $description "chain $port_index scan_in\[$port_index\] scan_out\[$port_index\] through $instance scan_in\[$index\] scan_out\[$index\]"
  }
}
close $description

puts "Scan stitch: $flop_count flops in $chain_count chains of at most [expr {($flop_count + $chain_count - 1) / $chain_count}], described in $out/scan_chains.txt"
