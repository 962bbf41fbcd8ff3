# Load issue pin moved to the east edge

# Move one west pin onto the east edge, as a swapped edge assignment
# would.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm ld0_valid]
set old [lindex [$bterm getBPins] 0]
set box [lindex [$old getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBPin_destroy $old
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
$bpin setPlacementStatus PLACED
write_db $::env(CASE_OUTPUT)
