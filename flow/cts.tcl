# Ouse-LSU clock trees

# load both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5. The platform's clock figure is 51 ohm/um,
# nearly three times what M5 gives, and would size the tree for wires
# that it never gets.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net. The tree builder would put
# them on a macro tree of their own, clocked well ahead of the flops.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off the tree"

# clock tree helpers
proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc clock_loads {inst} {
  foreach name {Y GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [lmap load [[$iterm getNet] getITerms] {if {[$load isInputSignal]} {$load getInst} else continue}]
    }
  }
  return {}
}

proc median_of {values} {
  lindex [lsort -real $values] [expr {[llength $values] / 2}]
}

# Arrival of each core register's clock at SS, midway between early and
# late, in ps, as the port budgets count it.
proc register_arrivals {} {
  lassign [::clock_arrival::measure clk] name latencies means
  set arrivals {}
  dict for {pin corners} $latencies {
    dict set arrivals [sta::sta_to_db_inst [$pin instance]] [expr {[dict get $corners slow] * 1e12}]
  }
  return $arrivals
}

# arrivals below each tree cell
proc subtree_arrivals {arrivals} {
  set below {}
  dict for {register time} $arrivals {
    dict lappend below $register $time
    set inst $register
    while {1} {
      set input [clock_input $inst]
      if {$input eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} break
      set inst [[[$input getNet] getFirstOutput] getInst]
      dict lappend below $inst $time
    }
  }
  return $below
}

# delay buffers in a chain of single loads above a tree cell
proc delay_chain {inst} {
  set chain {}
  while {[clock_input $inst] ne "NULL"} {
    set driver [[[clock_input $inst] getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    if {![regexp {^(delaybuf|clock_balance)_} [$buffer getName]] || [llength [clock_loads $buffer]] != 1} break
    lappend chain $buffer
    set inst $buffer
  }
  return $chain
}

# put a delay buffer between a cell's clock input and its net
proc add_delay_buffer {inst master} {
  set block [ord::get_db_block]
  set input [clock_input $inst]
  set net [$input getNet]
  set name clock_balance_[incr ::balance_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $input connect $output
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}

# Take delay buffers out above each subtree whose fifth percentile stays
# above low, else add them while its latest register stays below high.
# Registers count as subtrees of their own.
proc balance_tree {inst below low high step {shift 0.0}} {
  set removed 0
  set added 0
  if {[dict exists $below $inst] && [clock_input $inst] ne "NULL"} {
    set times [lsort -real [dict get $below $inst]]
    set early [expr {[lindex $times [expr {[llength $times] / 20}]] + $shift}]
    set late [expr {[lindex $times end] + $shift}]
    foreach buffer [delay_chain $inst] {
      if {$early - $step < $low} break
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      set load [lindex [lmap iterm [$output getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}] 0]
      $load disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      $load connect $input
      set early [expr {$early - $step}]
      set late [expr {$late - $step}]
      set shift [expr {$shift - $step}]
      incr removed
    }
    # A register alone gets delay only when it is two buffers early.
    if {[is_register $inst] && $late + 2 * $step > $high} {
      set high $late
    }
    while {!$removed && $late + $step <= $high} {
      add_delay_buffer $inst $::env(CTS_BUFFER)
      set late [expr {$late + $step}]
      set shift [expr {$shift + $step}]
      incr added
    }
  }
  foreach load [clock_loads $inst] {
    lassign [balance_tree $load $below $low $high $step $shift] more fewer
    incr removed $more
    incr added $fewer
  }
  list $removed $added
}
set balance_buffers 0

# The tree builder moves the core clock mux to the middle of its sinks,
# which leaves the clock ports about 170 um of unbuffered wire to it.
set core_mux [[[$block findNet core_clk] getFirstOutput] getInst]
set core_mux_location [$core_mux getLocation]

# Build the core and ring trees. The root wires are repaired only once
# the muxes are back by the ports: repaired here, the wire from each
# clock port to its moved mux kept four buffers that then led 30 um away
# and back, 145 ps at SS.
#
# The tree builder runs without obstruction awareness. With it, branch
# points that fall on a bank were pushed to its edge, and the leaves
# west of data bank 0 hung on a level-3 buffer 100 um away, behind two
# wire buffers, about 100 ps after the mean arrival at SS.
clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -no_obstruction_aware

# Give each SRAM a clock buffer of its own beside its clock pin, fed
# from two levels above the nearest leaf buffer of its own clock. The
# SRAM then arrives ahead of the flops, by about 60 ps at SS once the
# registers' subtrees are balanced below, which suits its 50 ps hold
# time and its tight output paths (the tag banks' read
# into LS5 has the least setup slack of any SRAM path). Hanging it on a
# leaf net would clock it late instead, since its 25 fF clock pin and up
# to 60 um of wire beside the tag banks, whose own flops all sit behind
# clock gates, load that leaf.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set sink [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$sink isSequential] && ![string match ICG* [$sink getName]]} {
      set root [[$inst findITerm A] getNet]
      while {1} {
        set driver [$root getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set root [[[$driver getInst] findITerm A] getNet]
      }
      lappend leaves [list $inst [$root getName]]
      break
    }
  }
}
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
set count 0
foreach {iterm old_net} $sram_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf buffer root
    if {$root ne $old_net} continue
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 21 "no leaf buffer of $old_net for [[$iterm getInst] getName]"
  }
  set branch [[$best findITerm A] getNet]
  set driver [[$branch getFirstOutput] getInst]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    set branch [[$driver findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$count]
  set output [odb::dbNet_create $block sram_clock_$count]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s from %s, %.1f um from its leaf buffer" [[$iterm getInst] getName] [$buffer getName] \
    [$branch getName] [expr {double($best_distance) / $dbu}]]
  incr count
}

# Put the core clock mux back beside the clock ports and drive the root
# wire from a tree buffer beside it.
$core_mux setLocation {*}$core_mux_location
set location [lmap value $core_mux_location {expr {double($value) / $dbu}}]
insert_buffer -net core_clk -buffer_cell $::env(CTS_BUFFER) -location $location \
  -buffer_name core_clock_root -net_name core_clock_root

# Split the registers of each wide leaf net by location. The tree
# builder clusters only nets of more than about 200 sinks, so a small
# gated net, such as a load queue entry's, gets leaves of up to 15
# registers spread over 50 um, whose clock pins broke the slew limit
# once routed. The leaf buffer keeps the group nearest to it, and each
# other group gets a copy of the buffer at its centre, fed from the same
# net, so that every register keeps its number of stages.
set leaf_span [expr {$::env(CTS_LEAF_SPAN) * $dbu}]
set split 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set sinks {}
  set others 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_register $load]} {
      lappend sinks $iterm
    } elseif {[$load findITerm Y] eq "NULL" || [[$load findITerm Y] getNet] ne "NULL"} {
      incr others
    }
  }
  if {$others || [llength $sinks] < 2} continue
  set groups [list $sinks]
  set done {}
  while {[llength $groups]} {
    set groups [lassign $groups group]
    set xs [lmap iterm $group {lindex [center [$iterm getInst]] 0}]
    set ys [lmap iterm $group {lindex [center [$iterm getInst]] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $leaf_span && [llength $group] <= $::env(CTS_CLUSTER_SIZE)} {
      lappend done $group
      continue
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lmap item [lsort -integer -index 0 [lmap iterm $group {list [lindex [center [$iterm getInst]] $axis] $iterm}]] {lindex $item 1}]
    set half [expr {[llength $sorted] / 2}]
    lappend groups [lrange $sorted 0 $half-1] [lrange $sorted $half end]
  }
  if {[llength $done] < 2} continue
  lassign [center $inst] buffer_x buffer_y
  set placed {}
  foreach group $done {
    set x [expr {[tcl::mathop::+ {*}[lmap iterm $group {lindex [center [$iterm getInst]] 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap iterm $group {lindex [center [$iterm getInst]] 1}]] / [llength $group]}]
    lappend placed [list [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}] $x $y $group]
  }
  set input [[$inst findITerm A] getNet]
  foreach item [lrange [lsort -integer -index 0 $placed] 1 end] {
    lassign $item distance x y group
    set copy [odb::dbInst_create $block [$inst getMaster] clock_split_$split]
    set net [odb::dbNet_create $block clock_split_${split}_net]
    $net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr split
  }
}
puts "cts: $split leaf buffers added to split wide leaf nets"

# Repair the long clock wires with LVT buffers only, and give each wire
# buffer at least the tree buffer's drive. The repair picked RVT and
# drives down to BUFx3, which made single branches up to 70 ps late.
# Below 80 um it put two buffers in series on some branches of a gated
# tree, about 60 ps after the median, which the balancing below can't
# take back. The leaf nets are short by now, so the longer wires are
# all between tree buffers.
estimate_parasitics -placement
set_dont_use {*_ASAP7_75t_R}
repair_clock_nets -max_wire_length 80
unset_dont_use {*_ASAP7_75t_R}
set_dont_use $::env(DONT_USE_CELLS)
set resized 0
foreach inst [$block getInsts] {
  if {![regexp {^BUFx(\d+)(f?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive fast vt]} continue
  if {[string match clkbuf_* [$inst getName]] || [string match delaybuf_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set wanted [expr {$drive < 12 ? $::env(CTS_BUFFER) : "BUFx${drive}${fast}_ASAP7_75t_L"}]
  if {$wanted ne [[$inst getMaster] getName]} {
    $inst swapMaster [[ord::get_db] findMaster $wanted]
    incr resized
  }
}
puts "cts: $resized clock wire buffers resized"

# legalize the tree
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Balance the tree against the registers' median arrival at SS. The
# tree builder balances with its own delay model, which put the
# free-running registers about 35 ps after the gated ones. Walk the
# tree from the root, take delay buffers out above a subtree while its
# early registers stay within 30 ps of the median, then add them above
# each subtree while its latest register stays within 25 ps after it.
# CTS_RING_STEP is the delay of one tree buffer.
set step $::env(CTS_RING_STEP)
set arrivals [register_arrivals]
set median [median_of [dict values $arrivals]]
lassign [balance_tree $core_mux [subtree_arrivals $arrivals] [expr {$median - 30}] -1e9 $step] removed added
puts [format "cts: %d delay buffers taken out, median arrival %.1f ps at SS" $removed $median]
estimate_parasitics -placement
set arrivals [register_arrivals]
set median [median_of [dict values $arrivals]]
lassign [balance_tree $core_mux [subtree_arrivals $arrivals] 1e9 [expr {$median + 25}] $step] removed added
puts [format "cts: %d delay buffers added, median arrival %.1f ps at SS" $added $median]
detailed_placement
estimate_parasitics -placement

# Delay the ring tree to the core tree's mean latency at the slow
# corner. The scan clock drives both trees in shift mode, and the ring
# tree alone is about 400 ps shorter, which would break hold on every
# crossing and on the ring ports there. Each buffer goes between the
# ring clock mux and the tree. Insert the estimated number first, then
# single ones while the ring tree is short by more than half a buffer.
set core_latency [mean_clock_arrival clk slow]
set ring_latency [mean_clock_arrival ring_clk slow]
set ring_mux [[[$block findNet ring_clock] getFirstOutput] getInst]
lassign [$ring_mux getLocation] x y
set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
set stages [expr {int(($core_latency - $ring_latency) / $::env(CTS_RING_STEP))}]
for {set stage 0} {$stage < $stages} {incr stage} {
  insert_buffer -net ring_clock -buffer_cell $::env(CTS_BUFFER) -location $location \
    -buffer_name ring_clock_delay -net_name ring_clock_delayed
}
estimate_parasitics -placement
set ring_latency [mean_clock_arrival ring_clk slow]
while {$ring_latency < $core_latency - $::env(CTS_RING_STEP) / 2.0} {
  insert_buffer -net ring_clock -buffer_cell $::env(CTS_BUFFER) -location $location \
    -buffer_name ring_clock_delay -net_name ring_clock_delayed
  incr stage
  estimate_parasitics -placement
  set ring_latency [mean_clock_arrival ring_clk slow]
}
detailed_placement
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "cts: mean latency at %s, core %.1f ps, ring %.1f ps after %d delay buffers" $corner \
    [mean_clock_arrival clk $corner] [mean_clock_arrival ring_clk $corner] $stage]
}

# Read the constraints again now that the tree is built, so that the
# port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Reorder the scan chains by leaf clock net, so that most scan hops
# launch and capture on one leaf buffer and need no hold buffer.
source [file join [file dirname [info script]] scan_reorder.tcl]

write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair setup
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement

# Delay the clock of each register that still misses setup by whole
# tree buffers, as far as its own outgoing paths allow and no later
# than 40 ps after the mean arrival at SS, inside the port skew limit.
# The old tree clocked the load queue's flags about 50 ps late, and
# their paths from rob_flush_lq_index had come to rely on it.
estimate_parasitics -placement
set arrivals [register_arrivals]
set latest [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals] + 40}]
set misses {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
  set register [sta::sta_to_db_inst [[$path_end pin] instance]]
  if {[dict exists $arrivals $register]} {
    lappend misses [list $register [expr {[$path_end slack] * 1e12}] [[$path_end pin] instance]]
  }
}
set delayed {}
foreach miss $misses {
  lassign $miss register slack instance
  set room [expr {$latest - [dict get $arrivals $register]}]
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin direction] eq "output"} {
      set room [expr {min($room, [get_property $pin slack_max] - 10)}]
    }
  }
  set count [expr {min(int(ceil(-$slack / $step)), int(floor($room / $step)))}]
  for {set i 0} {$i < $count} {incr i} {
    add_delay_buffer $register $::env(CTS_BUFFER)
  }
  if {$count > 0} {
    puts [format "cts: %s misses setup by %.1f ps, clock delayed by %d buffers" [$register getName] [expr {-$slack}] $count]
    lappend delayed $register
  }
}
puts "cts: [llength $misses] registers miss setup, [llength $delayed] of them clocked later"

# Take one buffer back from each of them that now arrives more than
# 42 ps after the mean. A buffer that drives a single clock pin is
# slower than one in a chain.
estimate_parasitics -placement
set arrivals [register_arrivals]
set latest [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals] + 42}]
set taken 0
foreach register $delayed {
  if {[dict get $arrivals $register] <= $latest} continue
  set buffer [lindex [delay_chain $register] 0]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set pin [clock_input $register]
  $pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $pin connect $input
  incr taken
}
puts "cts: $taken of them one buffer earlier again"
detailed_placement

# Repair hold with the scan enable released, so that the shift paths
# are repaired too. Below the clock muxes the trees are the same in
# both modes. Count the buffers that the repair adds.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
unset_case_analysis [get_ports scan_enable]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_enable]
detailed_placement
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend hold_buffers $inst
  }
}

# Count the hold buffers beside each data bank pair, beside the tag
# banks and elsewhere. A region is the pair's outline widened by 15 um.
set reach [expr {15 * $dbu}]
set regions {}
set data_banks {}
set tag_banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$master eq $::env(DATA_BANK_MASTER)} {
    lappend data_banks $outline
  } elseif {$master eq $::env(TAG_BANK_MASTER)} {
    lappend tag_banks $outline
  }
}
set pairs {}
foreach {left right} [lsort -integer -index 0 $data_banks] {
  lappend pairs [list $left $right]
}
lappend pairs $tag_banks
set pair 0
foreach banks $pairs {
  set x0 [expr {min([lindex $banks 0 0], [lindex $banks 1 0]) - $reach}]
  set y0 [expr {min([lindex $banks 0 1], [lindex $banks 1 1]) - $reach}]
  set x1 [expr {max([lindex $banks 0 2], [lindex $banks 1 2]) + $reach}]
  set y1 [expr {max([lindex $banks 0 3], [lindex $banks 1 3]) + $reach}]
  set name [expr {$pair < [llength $pairs] - 1 ? "data bank pair $pair" : "tag banks"}]
  lappend regions $name [list $x0 $y0 $x1 $y1]
  incr pair
}
set counts {}
set areas {}
foreach inst $hold_buffers {
  lassign [$inst getLocation] x y
  set where elsewhere
  foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set where $name
      break
    }
  }
  set master [$inst getMaster]
  dict incr counts $where
  dict set areas $where [expr {([dict exists $areas $where] ? [dict get $areas $where] : 0.0) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set report [open $::env(REPORTS_DIR)/cts_hold_buffers.txt w]
puts $report "# made by flow/cts.tcl"
set total_area 0.0
foreach where [concat [dict keys $regions] elsewhere] {
  set count [expr {[dict exists $counts $where] ? [dict get $counts $where] : 0}]
  set area [expr {[dict exists $areas $where] ? [dict get $areas $where] : 0.0}]
  set total_area [expr {$total_area + $area}]
  set line [format "%-20s %6d buffers %8.1f um2" $where $count $area]
  puts $report $line
  puts "cts: $line"
}
set line [format "%-20s %6d buffers %8.1f um2" total [llength $hold_buffers] $total_area]
puts $report $line
puts "cts: $line"
close $report

# Repair setup again where the hold buffers cost it.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect

# report at both corners
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
foreach corner {slow fast} {
  puts "cts: corner $corner"
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(RESULTS_DIR)/4_1_cts.odb
