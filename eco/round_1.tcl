# Ouse-LSU ECO round 1

set output $::env(ECO_OUTPUT_DIR)
file mkdir $output

puts "round_1: reading $::env(ECO_INPUT_DB)"
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]

# Add the SLVT cells' LEF before any Liberty. The frozen database has
# none, because the flow keeps SLVT out of synthesis and placement for
# this round, and Liberty cells read without a master are made dont-use
# (ORD-2056).
if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
  read_lef -library $::env(ECO_SLVT_LEF)
}

# load both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# read the 850 MHz constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# read sign-off's parasitics, one file a corner
puts "round_1: reading $::env(ECO_SPEF_SLOW) and $::env(ECO_SPEF_FAST)"
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# Estimate the nets that the repair changes from their placement, and
# keep sign-off's parasitics on every other net.
est::set_parasitics_src placement

proc report_stage {stage} {
  puts "round_1: $stage"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  puts "round_1: $stage, [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints fail"
}
report_stage "start"

# Record every cell but fill and taps, by name and master, so that the
# round knows afterwards which cells it added or changed.
set start_masters [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set start_count [dict size $start_masters]
puts "round_1: $start_count cells besides fill and taps"

# Take out the fill, and open the incremental global route before any
# change, so that it reroutes every net that the round changes.
remove_fillers
global_route -start_incremental

# Repair setup by Vt swap, resizing and load splitting only. Pin swaps
# and cloning would change the netlist beyond the frozen logic, and
# buffer removal would remove start cells. Rebuffering is left out too:
# it builds its trees from the global routes, which on a database read
# back from disk stopped it with RSZ-0074 (a route that reached 1 of a
# net's 17 pins).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "vt_swap,sizeup,split" \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -max_buffer_percent $::env(ECO_BUFFER_PERCENT) -verbose
report_stage "after setup repair"

# Repair hold at FF with the flow's margin. The scan enable is released,
# as after the clock tree, so that scan hops get their buffers too.
unset_case_analysis [get_ports scan_enable]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_buffer_percent $::env(ECO_BUFFER_PERCENT) -verbose
set_case_analysis 0 [get_ports scan_enable]
report_stage "after hold repair"

# Keep every start cell where it is. A resized cell that no longer fits
# beside its neighbours goes back to its own drive strength in its new
# Vt flavour, which has the same width, because a moved cell would
# change the frozen placement.
source $::env(ECO_DIR)/fit_in_place.tcl
lassign [fit_in_place $block $start_masters] kept reverted
puts "round_1: $kept resized cells fit in place, $reverted went back to their own drive strength"

# count the SLVT share against its 35% limit
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "round_1: %d SLVT cells of %d, %.2f%%" $slvt $cells $share]
if {$share > 35.0} {
  utl::error FLW 61 [format "the SLVT share %.2f%% is above the limit of 35%%" $share]
}

# Lock every start cell and legalize the new buffers around them.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {100 100}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets of every new or changed cell and take off any routed
# wire that they still have, then reroute them globally. The
# incremental global route has already taken the wires off most of them.
set added 0
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {![dict exists $start_masters $name]} {
    incr added
  } elseif {[dict get $start_masters $name] ne $master} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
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
puts [format "round_1: %d cells added and %d changed, %.3f%% of %d" \
  $added $changed [expr {100.0 * ($added + $changed) / $start_count}] $start_count]
puts "round_1: [dict size $nets] nets of those cells, $destroyed of which still had wires"
set grt_args {}
if {$::env(GRT_ALLOW_CONGESTION) == 1} {
  lappend grt_args -allow_congestion
}
global_route -end_incremental -congestion_report_file $output/grt_congestion.rpt {*}$grt_args
report_stage "after the incremental global route, changed nets estimated from placement"

if {$::env(ECO_STOP_AFTER) eq "global_route"} {
  write_db $output/5_1_grt.odb
  puts "round_1: stopped after the global route, as ECO_STOP_AFTER asks"
  exit
}

# route the changed nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $output/route_drc.rpt -drc_report_iter_step 1 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 62 "the design has unrouted nets after the round's detailed route"
}

# fill the rows with the flow's fill, which has no SLVT cells
set fill {}
foreach master $::env(FILL_CELLS) {
  if {![string match *_SL $master]} {
    lappend fill $master
  }
}
filler_placement $fill
check_placement -verbose
global_connect

# Write the database and DEF first, as the flow's finish does.
write_db $output/6_final.odb
write_def $output/6_final.def

# write the netlist without taps and fill
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $output/6_final.v
write_sdc -no_timestamp $output/6_final.sdc
puts "round_1: wrote $output/6_final.odb, .def, .v and .sdc"
