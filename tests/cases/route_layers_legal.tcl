# Wire climbing from a pin to M7

# Route one net from its driver pin up through every signal layer, as a
# stand-in for a routed design that the check must accept.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# pick a net driven by a standard cell
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} break
}
set box [$driver getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]

# climb one layer per micron
set step [$block getDbUnitsPerMicron]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M1] ROUTED
$encoder addPoint $x $y
foreach via {VIA12 VIA23 VIA34 VIA45 VIA56 VIA67} layer {M2 M3 M4 M5 M6 M7} {
  $encoder addTechVia [$tech findVia $via]
  if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
    incr x $step
  } else {
    incr y $step
  }
  $encoder addPoint $x $y
}
$encoder end
puts "route_layers_legal: net [$net getName] routed from M1 to M7"
write_db $::env(CASE_OUTPUT)
