# Signal wire on M8

# Route a second net from M7 up onto M8, where only the power grid may
# run.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} break
}
set box [[lindex [$net getITerms] 0] getBBox]
set x [$box xMin]
set y [$box yMin]

# jog on M7 and M8
set step [$block getDbUnitsPerMicron]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + $step}]
$encoder addTechVia [$tech findVia VIA78]
$encoder addPoint [expr {$x + 4 * $step}] [expr {$y + $step}]
$encoder end
puts "route_layers_m8_wire: net [$net getName] has 4 um on M8"
write_db $::env(CASE_OUTPUT)
