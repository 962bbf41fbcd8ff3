# Ouse-LSU pin placement

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/2_4_tapcell.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# assign the edges
set west [get_ports $::env(PINS_WEST)]
set north [get_ports $::env(PINS_NORTH)]
set east [get_ports $::env(PINS_EAST)]
set south [get_ports $::env(PINS_SOUTH)]
set assigned [lmap port [concat $west $north $east $south] {get_name $port}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set count [llength [lsearch -all -exact $assigned [$bterm getName]]]
  if {$count != 1} {
    utl::error FLW 4 "port [$bterm getName] is assigned to $count edges"
  }
}

# Place the cells roughly, without pins, so that the pin placer can order
# each edge by its logic.
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Replay the pin table of the signed-off database when one is given, so
# that a later netlist keeps every pin where it was.
set pin_table [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : ""}]
if {$pin_table ne ""} {
  set tech [ord::get_db_tech]
  set file [open $pin_table]
  set shapes 0
  while {[gets $file line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] name layer_name x_min y_min x_max y_max
    if {$name in {die core}} {
      set box [expr {$name eq "die" ? [$block getDieArea] : $core}]
      if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list $x_min $y_min $x_max $y_max]} {
        utl::error FLW 5 "pin table: the $name is [$box xMin] [$box yMin] [$box xMax] [$box yMax], the table's is $x_min $y_min $x_max $y_max"
      }
      continue
    }
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
      utl::error FLW 6 "pin table: no port $name or no layer $layer_name"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
    $bpin setPlacementStatus PLACED
    incr shapes
  }
  close $file
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] != 1} {
      utl::error FLW 7 "pin table: port [$bterm getName] has [llength [$bterm getBPins]] pins"
    }
  }
  puts "pin_place: $shapes pins from $pin_table"
} else {
  # Keep south pins off the data bank row and east pins off its end,
  # because the banks block M1 to M4 under them.
  set row_left [$core xMax]
  set row_top [$core yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(DATA_BANK_MASTER)} {
      set row_left [expr {min($row_left, [[$inst getBBox] xMin])}]
      set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
    }
  }
  set south_end [expr {double($row_left) / $dbu - $::env(MACRO_HALO)}]
  set east_start [expr {double($row_top) / $dbu + $::env(MACRO_HALO)}]
  set core_top [expr {double([$core yMax]) / $dbu}]

  set_io_pin_constraint -pin_names $west -region left:*
  set_io_pin_constraint -pin_names $north -region top:*
  set_io_pin_constraint -pin_names $east -region right:$east_start-$core_top
  set_io_pin_constraint -pin_names $south -region bottom:0-$south_end

  # west and east on M4 and M6, north and south on M5 and M7
  place_pins \
    -hor_layers $::env(PIN_LAYERS_HORIZONTAL) \
    -ver_layers $::env(PIN_LAYERS_VERTICAL)
}

# Return the cells to the global placer.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus UNPLACED
  }
}

puts "pin_place: [llength $west] west, [llength $north] north, [llength $east] east, [llength $south] south"
write_db $::env(RESULTS_DIR)/2_floorplan.odb
