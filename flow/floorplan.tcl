# Ouse-LSU floorplan

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count every flop that will become a scan flop at its scan twin's area,
# so that utilization is on target when placement starts.
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> drive flavour] && ![string match $::env(SCAN_SKIP_PATTERN) [$inst getName]]} {
    set twin [$db findMaster $::env(SCAN_FLOP_MASTER)x${drive}_$flavour]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr scan_flops
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: %.1f um2 of cells with %d scan flops, %.1f um2 of macros" $cell_area $scan_flops $macro_area]

# Add the taps and the end caps. Every row gets two end caps, the rows
# beside the data banks eight more for the four channels, and the rows
# beside the tag banks two more. Taps stand one per twice the tap
# distance along the free rows.
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set site [$tap getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set data_rows [expr {ceil(([[$db findMaster $::env(DATA_BANK_MASTER)] getHeight] / double($dbu) + $::env(MACRO_HALO)) / $row_height)}]
set tag_rows [expr {ceil(([[$db findMaster $::env(TAG_BANK_MASTER)] getHeight] / double($dbu) + $::env(MACRO_HALO)) / $row_height)}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 4} {incr pass} {
  set height [expr {sqrt($core_area / $aspect)}]
  set rows [expr {$height / $row_height}]
  set end_caps [expr {2 * $rows + 8 * $data_rows + 2 * $tag_rows}]
  set taps [expr {($core_area - $macro_area) / $row_height / (2.0 * $::env(TAP_DISTANCE))}]
  set core_area [expr {($cell_area + $macro_area + ($end_caps + $taps) * $tap_area) / $utilization}]
}

# Snap the height to rows and the width to sites.
set height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set width [expr {round($core_area / $height / $site_width) * $site_width}]
puts [format "floorplan: core %.3f x %.3f um, %.0f um2, aspect %.3f, about %.0f taps and end caps" $width $height [expr {$width * $height}] [expr {$width / $height}] [expr {$end_caps + $taps}]]

# Keep the core of the signed-off database when it is given, so that a
# later netlist leaves the outline, macros, grid and pins where they were.
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
  set width $::env(CORE_WIDTH)
  set height $::env(CORE_HEIGHT)
  puts [format "floorplan: core kept at %.3f x %.3f um, %.0f um2, %.2f%% utilization" $width $height [expr {$width * $height}] [expr {100.0 * $core_area * $utilization / ($width * $height)}]]
}

# Leave a margin outside the core for the pins and the edge rails' vias.
set margin $::env(CORE_MARGIN)
initialize_floorplan \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Give every constant load its own tie cell.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
