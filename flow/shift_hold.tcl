# Ouse-LSU hold repair in shift mode

# load both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# read the shift constraints against the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]

# Release the scan enable, so that the capture paths between the core
# and ring trees, which only this mode times, are repaired as well.
unset_case_analysis [get_ports scan_enable]
report_worst_slack -min -digits 1
report_tns -min -digits 1

# repair hold and count the buffers
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect
puts "shift_hold: [expr {[llength [$block getInsts]] - $before}] hold buffers added"

# report
estimate_parasitics -placement
foreach corner {slow fast} {
  puts "shift_hold: corner $corner"
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
