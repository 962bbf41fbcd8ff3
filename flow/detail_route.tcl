# Ouse-LSU detailed route

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(SET_RC_TCL)
if {![grt::have_routes]} {
  utl::error FLW 41 "5_1_grt.odb holds no global routes"
}

# Route signals on M2 to M7. M1 is reached only through pin access, and
# M8 and M9 belong to the grid.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# DETAILED_ROUTE_END_ITERATION, when set, stops the router after that
# many passes and keeps what violations remain, so that a run ends
# inside a known time; they are then listed as misses.
set drt_args {}
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
  lappend drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -drc_report_iter_step 1 -verbose 1 {*}$drt_args

# The platform's LEF has no antenna rules, so the check only confirms
# that none apply.
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.rpt

if {![design_is_routed]} {
  utl::error FLW 42 "the design has unrouted nets"
}
report_design_area

write_db $::env(RESULTS_DIR)/5_2_route.odb
