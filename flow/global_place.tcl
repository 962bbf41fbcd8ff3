# Ouse-LSU global placement

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_1_scan.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Release the scan enable, because repair_design leaves a constant net
# unbuffered and this one reaches every scan flop.
unset_case_analysis [get_ports scan_enable]

# Buffer every port. buffer_ports skips inputs under case analysis, so
# the scan controls get their buffers one by one.
set port_buffer [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
buffer_ports -buffer_cell $port_buffer
foreach name {scan_mode scan_enable} {
  insert_buffer -net [get_nets $name] -buffer_cell $port_buffer -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# Place for timing. Wire length alone left -157 ps after repair, against
# -7 ps here (runs/timing_driven_placement.rst). CI places for wire
# length only (GPL_TIMING_DRIVEN = 0), because it judges constraints and
# the floorplan and not slack, and the timing passes take half an hour.
# Routability-driven placement spreads cells where its congestion
# estimate overflows.
set options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement {*}$options

# Move each port buffer beside its pin, so that the weak outside driver
# and the outside load see a short wire. Wire length placement leaves
# these two-pin nets anywhere along their path. A buffer whose spot
# beside the pin falls in a macro's halo goes to the nearest side of
# that halo instead, where that is nearer than the placer's spot. The
# fourteenth route left two such buffers where
# the placer had put them, 106 um from their pins at the corner of data
# bank 0, and the 20 fF port wire cost those inputs 70 ps at SS
# (runs/fourteenth_route.rst).
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
# Return the spot nearest to x y for a cell of the given size that lies
# in the core and outside every keep-out: x y itself, or x y moved just
# past one side of the keep-out that it falls in. Nothing if none is
# free.
proc blocked_by {x y width height keepouts} {
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} {
      return $keepout
    }
  }
  return ""
}
proc free_spot {x y width height keepouts core} {
  set keepout [blocked_by $x $y $width $height $keepouts]
  if {$keepout eq ""} {
    return [list $x $y]
  }
  lassign $keepout x0 y0 x1 y1
  set best ""
  set best_distance 0
  foreach {cx cy} [list [expr {$x0 - $width}] $y $x1 $y $x [expr {$y0 - $height}] $x $y1] {
    if {$cx < [$core xMin] || $cy < [$core yMin] || $cx + $width > [$core xMax] || $cy + $height > [$core yMax]} continue
    if {[blocked_by $cx $cy $width $height $keepouts] ne ""} continue
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $cx $cy]
      set best_distance $distance
    }
  }
  return $best
}

set moved 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set pin [$bterm getBBox]
  set master [$buffer getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set width [$master getWidth]
  set height [$master getHeight]
  set spot [free_spot $x $y $width $height $keepouts $core]
  lassign [$buffer getLocation] placed_x placed_y
  if {$spot eq "" || abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y) >= abs($placed_x - $x) + abs($placed_y - $y)} {
    incr kept
    continue
  }
  $buffer setLocation {*}$spot
  incr moved
}
puts "global_place: $moved port buffers moved beside their pins, $kept left where placed"

# repair slew, capacitance, fanout and long wires
estimate_parasitics -placement
repair_design

# connect the new cells to the grid
global_connect

# report in the functional mode
set_case_analysis 0 [get_ports scan_enable]
report_design_area
report_worst_slack -max
report_tns
write_db $::env(RESULTS_DIR)/3_2_place_gp.odb
