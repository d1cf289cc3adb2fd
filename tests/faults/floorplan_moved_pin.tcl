# Moved tile pin: deliberate test bug for the floorplan check
# It moves coll_valid from the south edge to the north edge of a copy of the placed tile,
# which the floorplan check must then fail under its item 'pins'.

set source_odb $::env(PLACED_ODB)
set fault_odb $::env(FAULT_ODB)
read_db $source_odb
set block [ord::get_db_block]
set die [$block getDieArea]

# Find the pin and its shape
set bterm [$block findBTerm coll_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set x [$box xMin]
puts "floorplan_moved_pin: coll_valid from ([$box xMin], [$box yMin]) on [$layer getName] to the north edge"

# Replace the shape with one on the north edge
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
$bpin setPlacementStatus PLACED

file mkdir [file dirname $fault_odb]
write_db $fault_odb
puts "floorplan_moved_pin: wrote $fault_odb"
