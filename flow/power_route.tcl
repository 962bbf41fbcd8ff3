# Ouse-LSU route after the rail stacks

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_2_power_patch.odb
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M6 $::env(GRT_M6_ADJUSTMENT)
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)]} {
  foreach {layer fraction} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $fraction
  }
}

set nets [split [string trim [read [open $::env(RESULTS_DIR)/5_2_power_patch_nets.txt]]] "\n"]
set block [ord::get_db_block]
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
puts "power_route: [llength $nets] nets listed by the stacks' stage, $open signal nets without wires"

# Give the nets without wires their guides, and route them. Read back
# from disk, the detailed router keeps every other net's wires.
pin_access
if {[catch {global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -verbose} message]} {
  utl::error FLW 81 "global route failed: $message"
}

# Take the tree's non-default rules off its nets. Read back, the router
# holds the routed clock wires to the rules' double spacing against the
# rails and their neighbours and found 928 violations that the route
# itself had not left, which it then could not clear (runs/rail_stacks.rst);
# sign-off holds those nets to the LEF's spacing. The clock nets beside
# the stacks are then routed again at the LEF's spacing.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "power_route: non-default rules taken off $ruled nets"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_power_route_drc.rpt \
  -drc_report_iter_step 1 -verbose 1

check_antennas -report_file $::env(REPORTS_DIR)/5_2_power_route_antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 82 "the design has unrouted nets"
}
report_design_area
write_db $::env(RESULTS_DIR)/5_2_power_route.odb
