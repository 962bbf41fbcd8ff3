# Ouse-LSU post-route repair in shift mode

source [file join [file dirname [info script]] post_route_common.tcl]
load_design $::env(RESULTS_DIR)/5_3_post_route_func.odb $::env(SHIFT_SDC_FILE)
set block [ord::get_db_block]

# Release the scan enable, as after the clock tree, so that the capture
# paths between the core and ring trees are repaired too.
unset_case_analysis [get_ports scan_enable]
report_stage "start"
set start [record_cells $block]
global_route -start_incremental

# repair hold at FF
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_stage "after hold repair"
set_case_analysis 1 [get_ports scan_enable]

legalize_and_reroute $block $start
report_stage "after the incremental global route, changed nets estimated from placement"

if {[info exists ::env(POST_ROUTE_STOP_AFTER)] && $::env(POST_ROUTE_STOP_AFTER) eq "global_route"} {
  write_db $::env(RESULTS_DIR)/5_3_post_route_grt.odb
  say "stopped after the global route, as POST_ROUTE_STOP_AFTER asks"
  exit
}

# Route the nets that both sessions changed.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/post_route_drc.rpt -drc_report_iter_step 1 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 72 "the design has unrouted nets after the post-route repair"
}
global_connect
report_design_area

write_db $::env(RESULTS_DIR)/5_3_post_route.odb
