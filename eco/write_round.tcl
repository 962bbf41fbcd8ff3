# Ouse-LSU ECO round output

read_db $::env(ECO_OUTPUT_DIR)/hold.odb
set block [ord::get_db_block]

# count the SLVT share against its 35% limit
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "write_round: %d SLVT cells of %d, %.2f%%" $slvt $cells $share]
if {$share > 35.0} {
  utl::error FLW 61 [format "the SLVT share %.2f%% is above the limit of 35%%" $share]
}

# Write the database and DEF first, as the flow's finish does.
write_db $::env(ECO_OUTPUT_DIR)/6_final.odb
write_def $::env(ECO_OUTPUT_DIR)/6_final.def

# write the netlist without taps and fill
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $::env(ECO_OUTPUT_DIR)/6_final.v
puts "write_round: wrote $::env(ECO_OUTPUT_DIR)/6_final.odb, .def and .v"
