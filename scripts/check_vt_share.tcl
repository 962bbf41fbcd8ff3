# Ouse-LSU SLVT share check

proc result {verdict message} {
  puts "check_vt_share: $verdict $message"
}

if {![file exists $::env(CHECK_DB)]} {
  result FAIL "database $::env(CHECK_DB) is missing, so the SLVT share cannot be measured"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Count standard cells by threshold voltage, leaving out the macros and
# the fill, tap and decap cells, which have no logic function.
set cells 0
set cell_area 0.0
set counts [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    set flavour other
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  dict incr counts $flavour
  dict set areas $flavour [expr {([dict exists $areas $flavour] ? [dict get $areas $flavour] : 0.0) + $area}]
}
if {$cells == 0} {
  result FAIL "the database has no standard cells"
  exit 1
}

# report every flavour
foreach flavour [lsort [dict keys $counts]] {
  puts [format "check_vt_share: %-5s %7d cells %5.1f%%  %9.1f um2 %5.1f%%" $flavour \
    [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $cells}] \
    [dict get $areas $flavour] [expr {100.0 * [dict get $areas $flavour] / $cell_area}]]
}

# The limit applies to the count of cells. The area share is only
# reported, since the flavours of a cell share one footprint.
set limit 35.0
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set slvt_area [expr {[dict exists $areas SL] ? [dict get $areas SL] : 0.0}]
set share [expr {100.0 * $slvt / $cells}]
set area_share [expr {100.0 * $slvt_area / $cell_area}]
set measured [format "SLVT share %.3f%% of %d cells (%d), %.2f%% of %.1f um2 by area" $share $cells $slvt $area_share $cell_area]
if {$share <= $limit} {
  result PASS "$measured, the limit is [format %.0f $limit]%"
} else {
  result FAIL "$measured, above the limit of [format %.0f $limit]%"
  exit 1
}
