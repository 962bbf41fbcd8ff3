# Signal pin on M8

# Move the first signal pin onto M8, where only the power grid may run.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]]} break
}
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin [$tech findLayer M8] $x0 $y0 $x1 $y1
$pin setPlacementStatus PLACED
puts "route_layers_pin_on_m8: pin [$bterm getName] moved to M8"
write_db $::env(CASE_OUTPUT)
