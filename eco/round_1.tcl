# Ouse-LSU ECO round 1

source $::env(FLOW_DIR)/post_route_common.tcl
load_design $::env(ECO_INPUT_DB) $::env(ECO_SDC) slow
set block [ord::get_db_block]
report_stage "start"
set start [record_cells $block]

# Repair setup at 850 MHz by Vt swap alone. A swap keeps the cell's
# footprint and pins, so the frozen placement and every routed wire stay
# as they are and the round needs no router.
repair_setup_by_swap $::env(ECO_SETUP_MARGIN) $::env(POST_ROUTE_SWAP_GAIN) 40
report_stage "after setup repair"

write_setup_critical $::env(POST_ROUTE_SETUP_RESERVE) $::env(POST_ROUTE_CRITICAL)
write_setup_critical $::env(ECO_LATE_RESERVE) [file rootname $::env(POST_ROUTE_CRITICAL)]_late.txt
count_swaps $block $start "round 1"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
write_db $::env(ECO_OUTPUT_DIR)/setup.odb
