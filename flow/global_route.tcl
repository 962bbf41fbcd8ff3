# Ouse-LSU global route

# load both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_wire_rc -clock -layer M5

# Lower the M6 adjustment below the platform's 0.25. Over the data
# banks M6 is the only horizontal layer, since the banks block M1 to
# M4, and the bank read chain crosses two abutted banks between
# channels near their read pins. At 0.25 the router still had 944 of
# overflow there after five rounds, at 0.1 it had 433 and at 0 it had 63.
set_global_routing_layer_adjustment M6 $::env(GRT_M6_ADJUSTMENT)

# Optional further adjustments, as pairs of layer and fraction, to keep
# room on the lower layers for the detailed router's pin access.
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)]} {
  foreach {layer fraction} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $fraction
  }
}
set_dont_use $::env(DONT_USE_CELLS)

# read the constraints against the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# route every net
pin_access
set congestion $::env(REPORTS_DIR)/grt_congestion.rpt
# GRT_ALLOW_CONGESTION = 1 keeps the routes when overflow remains after
# the router's extra rounds, so that a run can go on to the detailed
# router; the overflow is then a listed miss.
set grt_args {}
if {[info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION) == 1} {
  lappend grt_args -allow_congestion
}
if {[info exists ::env(GRT_CONGESTION_ITERATIONS)]} {
  lappend grt_args -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS)
}
if {[catch {global_route -congestion_report_file $congestion -congestion_report_iter_step 5 -verbose {*}$grt_args} message]} {
  write_db $::env(RESULTS_DIR)/5_1_grt_failed.odb
  utl::error FLW 31 "global route failed: $message"
}

# timing on the router's parasitics, before repair
estimate_parasitics -global_routing

# Read the constraints again on the router's parasitics, so that the port
# budgets count from the register nearest the mean clock arrival on the
# routed wires, as sign-off's do on the final ones. Read on the placement
# estimate only, the fourteenth route's budgets counted from a register
# of the miss unit's writeback data, whose clock came about 80 ps later
# at SS on the router's wires than on the estimate: the repair chased a
# setup miss of -100 ps on port paths, and did not see a hold miss from
# a scan input into that register's own branch, which sign-off then
# failed by 20.7 ps at FF (runs/fourteenth_route.rst).
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "global_route: before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Legalize after repair. Buffers that repair_design puts on long wires
# over an SRAM can lie more than the default 100 rows from a free row
# (the data banks are 311 rows tall), which stopped a run with DPL-0036.
proc legalize {} {
  detailed_placement -max_displacement {100 100}
}

# Repair slew, capacitance and long nets on the routed lengths, which
# can be several times the placement estimate. The scan controls are
# released while it runs, because repair_design leaves nets that case
# analysis holds constant alone, and the clock mux selects are constant
# in both modes. The slew target lies GRT_SLEW_MARGIN percent under the
# Liberty's limit: the global route's estimate read two nets of the
# seventh route below the limit that the extracted wires put up to 5%
# over it at SS (336.8 ps against 320 ps), and after routing only the
# post-route stage's Vt swaps remain, which can't mend a driver that is
# SLVT already (runs/seventh_route.rst).
proc repair_nets {} {
  unset_case_analysis [get_ports {scan_mode scan_enable}]
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN)
  set_case_analysis 0 [get_ports {scan_mode scan_enable}]
}
# GRT_REPAIR = 0 leaves out every repair at this stage, so that a first
# pass reaches the detailed router soon; its slew and timing misses then
# stand as routed and are listed.
if {![info exists ::env(GRT_REPAIR)] || $::env(GRT_REPAIR) != 0} {
  repair_nets
  global_route -start_incremental
  legalize
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/grt_congestion_design.rpt {*}$grt_args

  # Repair setup, then hold with the scan enable released as after the
  # clock tree, then setup and the nets again where the hold buffers cost
  # them.
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  unset_case_analysis [get_ports scan_enable]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  set_case_analysis 0 [get_ports scan_enable]
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  repair_nets
  global_route -start_incremental
  legalize
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/grt_congestion_timing.rpt {*}$grt_args
}
check_placement -verbose
global_connect

# The platform's LEF has no antenna rules, so this check is expected to
# find nothing and no diodes are placed.
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.rpt

# report at both corners in functional mode
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "global_route: corner $corner"
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(RESULTS_DIR)/5_1_grt.odb
