# Spoiled partition floorplan

read_db build/dematch_partition/3_1_global.odb
set block [ord::get_db_block]

# Turn the block queue so that its pins face the core edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "Turned [$inst getName] to R0"
  }
}

# Move a result port from the spine edge to the north edge
set port [$block findBTerm res_valid]
set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set depth [expr {[$box yMax] - [$box yMin]}]
set x [$box xMin]
set top [[$block getDieArea] yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {$top - $depth}] [expr {$x + $width}] $top
puts "Moved res_valid to the north edge"

write_db build/dematch_partition/spoiled.odb
