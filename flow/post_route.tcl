# Ouse-LSU post-route repair in functional mode

source [file join [file dirname [info script]] post_route_common.tcl]
load_design $::env(RESULTS_DIR)/5_2_route.odb $::env(SDC_FILE)
set block [ord::get_db_block]
report_stage "start"

set start [record_cells $block]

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

# Give each net a buffer at the centre of the loads listed for it,
# driving those loads. Every slew is read before the first buffer goes
# in, since each insertion sends the next query through a timing update.
proc buffer_loads {nets master prefix stage} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set plans {}
  dict for {name pins} $nets {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] px py
      set x [expr {$x + double($px) / $dbu / [llength $pins]}]
      set y [expr {$y + double($py) / $dbu / [llength $pins]}]
    }
    set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    lappend plans [list $name $pins $worst $x $y]
  }
  set count 0
  foreach plan $plans {
    lassign $plan name pins worst x y
    say [format "%s: net %s, %d loads, worst %.1f ps, %s at %.1f %.1f" $stage $name [llength $pins] $worst $master $x $y]
    insert_buffer -buffer_cell $master -net [get_nets $name] -load_pins $pins -location [list $x $y] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    incr count
  }
  say "$stage: [llength $plans] buffers inserted"
}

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
buffer_loads $slow_nets $::env(POST_ROUTE_CLOCK_BUFFER) post_route_clock "clock slew repair"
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

# Buffer the data loads whose slew on sign-off's wires is over
# POST_ROUTE_MAX_SLEW at SS. repair_design judges a net on its placement
# estimate, which falls short of the routed wire: on the fourth route it
# found 18 nets and left 74 pins over the Liberty limit of 320 ps. Each
# net gets a buffer at the centre of its slow loads.
proc buffer_slow_loads {limit prefix stage} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [string match */CLK [get_full_name $pin]]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
  }
  say "$stage: [dict size $nets] nets have loads over $limit ps at SS"
  buffer_loads $nets $::env(POST_ROUTE_SLEW_BUFFER) $prefix $stage
}
buffer_slow_loads $::env(POST_ROUTE_MAX_SLEW) post_route_slew "after repair_design"
report_stage "after the slow load repair"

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

# Buffer the slow loads that the upsized cells left.
buffer_slow_loads $::env(POST_ROUTE_MAX_SLEW) post_route_late_slew "after the repairs"
report_stage "after the second slow load repair"

legalize_and_reroute $block $start
report_stage "after the incremental global route, changed nets estimated from placement"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1

write_db $::env(RESULTS_DIR)/5_3_post_route_func.odb
