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

# The tree builder moves the core clock mux to the middle of its sinks,
# which leaves the clock ports about 170 um of unbuffered wire to it.
set core_mux [[[$block findNet core_clk] getFirstOutput] getInst]
set core_mux_location [$core_mux getLocation]

# Build the core and ring trees. The root wires are repaired only once
# the muxes are back by the ports: repaired here, the wire from each
# clock port to its moved mux kept four buffers that then led 30 um away
# and back, 145 ps at SS.
clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# Give each SRAM a clock buffer of its own beside its clock pin, fed
# from two levels above the nearest leaf buffer of its own clock. The
# SRAM then arrives about one buffer ahead of the flops, which suits
# its 50 ps hold time and its tight output paths (the tag banks' read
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
repair_clock_nets -max_wire_length 60

# legalize the tree
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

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
