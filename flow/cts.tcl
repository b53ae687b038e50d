# Clock tree stage

source flow/setup.tcl
load_settings repair cts

# Read the slow and fast corners
read_corners {SS FF}

read_db $out/3_place.odb
set_parasitics

# Build the tree from constraints that hold one clock on each clock pin. At
# the partition the flow's shift_clk shares the clk port, and the tree
# builder stops on a second clock on one pin (CTS-0114). Deleting that clock
# and reading the constraints again left the session unable to time.
if {$cts_tree_mode ne ""} {
  set ::sdc_mode $cts_tree_mode
  read_sdc constraints/$level.common.sdc
} else {
  read_sdc $sdc_file
}
set tree_clocks [lmap clock [all_clocks] {get_name $clock}]
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]

# Take the SRAM clock pins off the port net. The tree builder would put them
# on a macro tree of their own, clocked well apart from the flops.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macros} {
    continue
  }
  foreach name $sram_clock_pin_names {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "CTS: [llength $sram_clock_pins] SRAM clock pins taken off the tree"

# Build the tree
source flow/$level/clock.tcl

# Give each SRAM its own buffer, fed from the net ahead of the leaf buffer
# of its nearest flop. Joined straight to a leaf net, an SRAM was clocked
# late with a slow edge, and its write data missed hold at FF.
set flop_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      lappend flop_clocks [list {*}[$iterm getAvgXY] [$iterm getNet]]
    }
  }
}
set sram_clock_pins_by_inst [dict create]
foreach iterm $sram_clock_pins {
  dict lappend sram_clock_pins_by_inst [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $sram_clock_pins_by_inst {
  # Find the nearest flop to the clock pins
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $iterms]}]
    set y [expr {$y + $pin_y / [llength $iterms]}]
  }
  set best {}
  foreach entry $flop_clocks {
    lassign $entry found flop_x flop_y net
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $net $flop_x $flop_y]
    }
  }
  lassign $best distance leaf_net flop_x flop_y

  # Step back from the leaf net to the net that feeds its buffer
  set leaf_buffer [[$leaf_net getFirstOutput] getInst]
  set feed_net [[$leaf_buffer findITerm A] getNet]

  # Drive the pins from a new buffer on that net, beside the flop
  set suffix [regsub -all {[^A-Za-z0-9]} $name _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_sram_$suffix]
  set sram_net [odb::dbNet_create $block clknet_sram_$suffix]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $sram_net
  foreach iterm $iterms {
    $iterm connect $sram_net
  }
  $buffer setLocation $flop_x $flop_y
  $buffer setPlacementStatus PLACED
  puts [format "CTS: %s clocked from %s through its own buffer, %.1f um from the nearest flop" \
    $name [$feed_net getName] [ord::dbu_to_microns $distance]]
}

# Legalize the tree buffers
detailed_placement

# Balance the level's trees where its clock script asks for it
if {[llength [info procs balance_clock_tree]] > 0} {
  balance_clock_tree
}

# Read the constraints again with the tree built, so that port budgets count from the real arrivals
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Check that the clocks left off the tree time against no other clock, so
# that no hold pad serves two clocks that never run together
foreach clock [all_clocks] {
  set held [get_name $clock]
  if {$held in $tree_clocks} {
    continue
  }
  foreach other $tree_clocks {
    foreach {from to} [list $held $other $other $held] {
      foreach delay {min max} {
        sta::redirect_string_begin
        report_checks -path_delay $delay -from [get_clocks $from] -to [get_clocks $to] -format end
        set report [sta::redirect_string_end]
        if {![string match "*No paths found*" $report]} {
          error "CTS: $delay paths from $from to $to with the full constraints\n$report"
        }
      }
    }
    puts "CTS: no path between $held and $other"
  }
}

# Repair setup at SS, then hold at every corner
puts "CTS: repairing setup"
repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp
puts "CTS: repairing hold"
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

# Report timing, tree and inserted cells
estimate_parasitics -placement
source flow/report.tcl
report_stage cts
set clock_report $out/reports/cts_clock.txt
report_clock_skew -digits 1 > $clock_report
foreach corner {SS FF} {
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 -digits 1 >> $clock_report
}
report_tns -min -digits 1 >> $clock_report
report_checks -path_delay min -scenes FF -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/reports/cts_hold_paths.txt

# Count the inserted cells by kind
set counts [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clkload|hold|rebuffer|split|wire|max_length|place)} [$inst getName] -> kind]} {
    dict incr counts $kind
  }
}
set report [open $clock_report a]
puts $report "inserted cells $counts"
close $report
exec cat $clock_report >@ stdout

write_db $out/4_cts.odb
