# Ouse-LSU finish

# load both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/$::env(FINISH_INPUT).odb
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fill the rows
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Write the database and DEF first, since extraction drops the router's
# patches.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def

# write the netlist without taps and fill
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $::env(RESULTS_DIR)/6_final.v

# read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc

# extract
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

# report timing at both corners in both modes
foreach corner {slow fast} {
  puts "finish: corner $corner"
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
report_power -scene slow

# Place the supply bumps on a square lattice of BUMP_PITCH for each
# rail, centred on the die, with the ground lattice offset by half a
# pitch in both directions. Each bump becomes one source for the flow's
# own drop estimate, and three feed points on every M9 strap of its
# rail that runs under its pad, for sign-off.
set die [$block getDieArea]
set pitch [expr {$::env(BUMP_PITCH) * $dbu}]
set pad [expr {$::env(BUMP_PAD) * $dbu}]
set fragment [open $::env(REPORTS_DIR)/6_bumps.toml w]
puts $fragment "# made by flow/finish.tcl"
foreach {net offset voltage} [list VDD 0 $::env(WC_VOLTAGE) VSS 0.5 0.0] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0}]
      }
    }
  }
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 + $offset * $pitch}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 + $offset * $pitch}]
  set first_x [expr {$centre_x - $pitch * floor(($centre_x - [$die xMin] - $pad / 2) / $pitch)}]
  set first_y [expr {$centre_y - $pitch * floor(($centre_y - [$die yMin] - $pad / 2) / $pitch)}]
  set sources [open $::env(RESULTS_DIR)/6_bumps_$net.loc w]
  set points {}
  set bumps 0
  for {set x $first_x} {$x + $pad / 2 <= [$die xMax]} {set x [expr {$x + $pitch}]} {
    for {set y $first_y} {$y + $pad / 2 <= [$die yMax]} {set y [expr {$y + $pitch}]} {
      puts $sources [format "%.3f,%.3f,%.3f,%.3f" [expr {$x / $dbu}] [expr {$y / $dbu}] $::env(BUMP_PAD) $voltage]
      set under {}
      foreach strap $straps {
        if {abs($strap - $x) > $pad / 2} continue
        foreach step {-1 0 1} {
          lappend under [format {["M9", %.3f, %.3f]} [expr {$strap / $dbu}] [expr {($y + $step * $pad / 3) / $dbu}]]
        }
      }
      lappend points [join $under {, }]
      incr bumps
    }
  }
  close $sources
  puts $fragment "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts "finish: $bumps $net bumps"
}
close $fragment

# Give M8 and M9 the extraction rules' resistance, which the platform's
# RC leaves out, and estimate the static drop at the bumps.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach {net voltage} [list VDD $::env(WC_VOLTAGE) VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -corner slow -vsrc $::env(RESULTS_DIR)/6_bumps_$net.loc \
    -error_file $::env(REPORTS_DIR)/6_ir_$net.rpt -voltage_file $::env(REPORTS_DIR)/6_ir_$net.csv
}
