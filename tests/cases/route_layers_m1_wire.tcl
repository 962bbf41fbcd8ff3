# Signal wire along M1

# Run a second net along M1 from its pin for 2 um before it climbs to
# M2, which the stock ASAP7 routing never does.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} break
}
set box [$driver getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]

# run on M1, then climb
set step [$block getDbUnitsPerMicron]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M1] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 2 * $step}]
$encoder addTechVia [$tech findVia VIA12]
$encoder addPoint [expr {$x + $step}] [expr {$y + 2 * $step}]
$encoder end
puts "route_layers_m1_wire: net [$net getName] runs 2 um on M1"
write_db $::env(CASE_OUTPUT)
