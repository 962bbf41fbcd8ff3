# Ouse-LSU post-route repair
#
# Repairs what sign-off's extracted parasitics show on the routed
# database: slew, capacitance and fanout, setup at SS, and hold at FF
# with the scan enable released, so that scan hops are repaired as well.
# Only the changed nets are routed again. POST_ROUTE_SPEF_DIR holds
# sign-off's SS.spef and FF.spef of 5_2_route.odb, which flow/flow.mk
# extracts before this stage.

proc say {message} {
  puts "post_route: $message"
  flush stdout
}

set spef_dir $::env(POST_ROUTE_SPEF_DIR)
foreach corner {SS FF} {
  if {![file readable $spef_dir/$corner.spef]} {
    utl::error FLW 71 "sign-off's parasitics $spef_dir/$corner.spef are missing"
  }
}

# load both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Read sign-off's parasitics, one file a corner: setup is judged at SS
# with the slow extraction and hold at FF with the fast one, as sign-off
# does.
say "reading $spef_dir/SS.spef and $spef_dir/FF.spef"
read_spef -corner slow $spef_dir/SS.spef
read_spef -corner fast $spef_dir/FF.spef
report_parasitic_annotation

# Estimate the nets that the repair changes from their placement, and
# keep sign-off's parasitics on every other net.
est::set_parasitics_src placement

proc report_stage {stage} {
  say $stage
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  say "$stage, [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints fail"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_stage "start"

# Record every cell by name, master and location, so that the stage
# knows afterwards which cells it added, changed or moved.
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
say "[dict size $start] cells at the start"

# Open the incremental global route before any change, so that it
# reroutes every net that the stage changes.
global_route -start_incremental

# Sign-off holds the registers on port paths within 5% of the period of
# their mean clock arrival at every corner, because the port budgets
# count from that mean. The stage reports the core registers on port
# paths that arrive more than POST_ROUTE_LATE_CLOCK after that mean at
# SS (with the constraints' late derate, as the timer gives arrivals),
# before and after the clock slew repair, and changes nothing for them:
# in the fourth route the late ones sat on one leaf of the free-running
# tree at the die's south-west corner, where every leaf nearby is late,
# and swapping the buffers above them to BUFx16f moved them by 14 ps of
# the 27 needed while it made their neighbours later.
#
# The registers on port paths are found by connectivity: forward from
# every data input and back from every output through the logic, to the
# first register. The clocks, the scan controls (held by case analysis
# in this mode) and the raw resets are left out; on the fourth route
# this found 6,129 core registers, where sign-off counted 6,128.
proc is_register {master} {
  set name [$master getName]
  expr {[string match *DFF* $name] || [string match SDF* $name] || [string match DLL* $name]}
}
proc port_registers {block skip} {
  set registers [dict create]
  foreach {direction from to} {INPUT isInputSignal isOutputSignal OUTPUT isOutputSignal isInputSignal} {
    set seen [dict create]
    set queue {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getName] ni $skip && [$bterm getSigType] eq "SIGNAL" && [$bterm getIoType] eq $direction} {
        lappend queue [$bterm getNet]
      }
    }
    for {set i 0} {$i < [llength $queue]} {incr i} {
      foreach iterm [[lindex $queue $i] getITerms] {
        if {![$iterm $from]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_register $master]} {
          dict set registers [$inst getName] $inst
          continue
        }
        if {[$master isBlock] || [string match ICG* [$master getName]] || [dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach next [$inst getITerms] {
          if {[$next $to] && [$next getNet] ne "NULL"} {
            lappend queue [$next getNet]
          }
        }
      }
    }
  }
  return $registers
}
proc core_register_arrivals {registers} {
  set arrivals [dict create]
  dict for {name inst} $registers {
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq ""} {
      set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/CLK"]
    }
    if {$pin eq ""} continue
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      dict set arrivals $name $arrival
    }
  }
  return $arrivals
}
proc late_registers {arrivals limit} {
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set late [dict create]
  dict for {name arrival} $arrivals {
    if {$arrival - $mean > $limit} {
      dict set late $name $arrival
    }
  }
  return [list $mean $late]
}
proc report_late_registers {registers stage} {
  lassign [late_registers [core_register_arrivals $registers] $::env(POST_ROUTE_LATE_CLOCK)] mean late
  say [format "%s: %d core registers on port paths arrive more than %s ps after their mean of %.1f ps at SS" \
    $stage [dict size $late] $::env(POST_ROUTE_LATE_CLOCK) $mean]
  dict for {name arrival} $late {
    say [format "%s: late register %s at %.1f ps" $stage $name $arrival]
  }
}
set port_regs [port_registers $block {clk ring_clk scan_clk scan_enable scan_mode rst_n ring_rst_n}]
say "[dict size $port_regs] registers on port paths"
report_late_registers $port_regs "before the clock slew repair"

# Clock pins whose slew is over POST_ROUTE_CLOCK_SLEW at SS sit far from
# their driver: a clock gate's few registers in the load queue spread
# over 50 um, and the tree's wire buffers drive them in one net (clock
# slew at TT reached 79.7 ps against sign-off's 60 ps). Each such net
# gets a clock buffer at the centre of its slow sinks, which then drives
# them on short wires. The limit at SS stands below sign-off's at TT, since
# SS slews ran 1.13 times the TT ones on those pins.
proc slow_clock_sinks {limit} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set net [get_nets -of_objects $pin]
    dict lappend nets [get_full_name $net] $pin
  }
  return $nets
}
set clock_limit $::env(POST_ROUTE_CLOCK_SLEW)
set slow_nets [slow_clock_sinks $clock_limit]
say "[dict size $slow_nets] clock nets have sinks over $clock_limit ps at SS"
set clock_buffers 0
dict for {name pins} $slow_nets {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {$x / [llength $pins] / $dbu}]
  set y [expr {$y / [llength $pins] / $dbu}]
  set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
  say [format "clock net %s: %d sinks over the limit, worst %.1f ps, buffer at %.1f %.1f" \
    $name [llength $pins] $worst $x $y]
  insert_buffer -buffer_cell $::env(POST_ROUTE_CLOCK_BUFFER) -net [get_nets $name] \
    -load_pins $pins -location [list $x $y] \
    -buffer_name post_route_clkbuf_$clock_buffers -net_name post_route_clknet_$clock_buffers
  incr clock_buffers
}
say "$clock_buffers clock buffers inserted"
set slow_nets [slow_clock_sinks $clock_limit]
say "[dict size $slow_nets] clock nets have sinks over $clock_limit ps at SS after the insertion, on estimated wires"
report_late_registers $port_regs "after the clock slew repair"
report_stage "after the clock slew repair"

# Repair slew, capacitance and fanout first. The scan controls are
# released while it runs, as at global route, because repair_design
# leaves nets that case analysis holds constant alone.
unset_case_analysis [get_ports {scan_mode scan_enable}]
repair_design -verbose
set_case_analysis 0 [get_ports {scan_mode scan_enable}]
report_stage "after repair_design"

# Repair setup. Rebuffering is left out: on the fourth route's database
# it added 12 buffers and ended with more failing endpoints than without
# it (43 against 38, -947 against -757 ps in all), and in an ECO round
# on a database read back from disk it stopped with RSZ-0074.
repair_timing -setup -setup_margin $::env(POST_ROUTE_SETUP_MARGIN) \
  -sequence $::env(POST_ROUTE_SETUP_SEQUENCE) -verbose
report_stage "after setup repair"

# Repair hold at FF with the flow's margin, with the scan enable
# released as after the clock tree, then setup again where the hold
# buffers cost it.
unset_case_analysis [get_ports scan_enable]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_enable]
repair_timing -setup -setup_margin $::env(POST_ROUTE_SETUP_MARGIN) \
  -sequence $::env(POST_ROUTE_SETUP_SEQUENCE) -verbose
report_stage "after hold repair"

# Repair the slews that the upsized cells left on their inputs.
unset_case_analysis [get_ports {scan_mode scan_enable}]
repair_design -verbose
set_case_analysis 0 [get_ports {scan_mode scan_enable}]
report_stage "after the second repair_design"

# Legalize only the new and resized cells: every other start cell is
# locked, so that its routed wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {100 100}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets of every new, resized or moved cell, take off any
# routed wire that they still have, and reroute them globally.
set added 0
set changed 0
set moved 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    incr added
  } else {
    lassign [dict get $start $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      incr changed
    } elseif {$location ne [$inst getLocation]} {
      incr moved
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set removed 0
dict for {name value} $start {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
say "$added cells added, $removed removed, $changed resized and $moved moved"
say "[dict size $nets] nets of those cells, $destroyed of which still had wires"
set grt_args {}
if {$::env(GRT_ALLOW_CONGESTION) == 1} {
  lappend grt_args -allow_congestion
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/post_route_congestion.rpt {*}$grt_args
report_stage "after the incremental global route, changed nets estimated from placement"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1

if {[info exists ::env(POST_ROUTE_STOP_AFTER)] && $::env(POST_ROUTE_STOP_AFTER) eq "global_route"} {
  write_db $::env(RESULTS_DIR)/5_3_post_route_grt.odb
  say "stopped after the global route, as POST_ROUTE_STOP_AFTER asks"
  exit
}

# route the changed nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/post_route_drc.rpt -drc_report_iter_step 1 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 72 "the design has unrouted nets after the post-route repair"
}
global_connect
report_design_area

write_db $::env(RESULTS_DIR)/5_3_post_route.odb
