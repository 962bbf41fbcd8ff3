# Ouse-LSU post-route repair at SS

source [file join [file dirname [info script]] post_route_common.tcl]
load_design $::env(POST_ROUTE_INPUT) $::env(POST_ROUTE_SDC) slow
set block [ord::get_db_block]
report_stage "start"
set start [record_cells $block]

# Every move of this stage is a Vt swap, which keeps the routed wires.
# A wider cell or a new buffer would need the detailed router again, and
# on a database read back from disk each of its passes works over the
# whole die (runs/post_route.rst).
repair_port_skew_by_swap $block {clk ring_clk scan_clk scan_enable scan_mode rst_n ring_rst_n} clk \
  $::env(POST_ROUTE_PORT_SKEW) 6
report_stage "after the port skew repair"

repair_slew_by_swap $::env(POST_ROUTE_MAX_SLEW)
report_stage "after the slew repair"

repair_setup_by_swap $::env(POST_ROUTE_SETUP_MARGIN) $::env(POST_ROUTE_SWAP_GAIN) 20
report_stage "after setup repair"

write_setup_critical $::env(POST_ROUTE_SETUP_RESERVE) $::env(POST_ROUTE_CRITICAL)
count_swaps $block $start "the SS session"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
write_db $::env(POST_ROUTE_OUTPUT)
