# Ouse-LSU trial global route

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)

# Route every net but the clocks. They have no tree yet, so their
# thousands of sinks would say nothing about the channels.
file delete -force $::env(REPORTS_DIR)/route_trial_overflow.rpt
global_route -allow_congestion -verbose -skip_large_fanout_nets 200 \
  -congestion_report_file $::env(REPORTS_DIR)/route_trial_overflow.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance

# save the routes
set segments_file $::env(REPORTS_DIR)/route_trial_segments.txt
grt::write_segments $segments_file
write_db $::env(RESULTS_DIR)/4_route_trial.odb

# Name the regions that the plan watches: the free area beside each tag
# bank's pin edge, the area under the tag banks, and each bank channel.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc box_um {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}
set data_banks {}
set tag_banks {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] \
    $::env(DATA_BANK_MASTER) { lappend data_banks [box_um $inst] } \
    $::env(TAG_BANK_MASTER) { lappend tag_banks [box_um $inst] }
}
set data_banks [lsort -real -index 0 $data_banks]
set tag_banks [lsort -real -index 0 $tag_banks]
set reach 15.0
lassign [lindex $tag_banks 0] x0 y0 x1 y1
set regions [list "beside tag bank 0" [list [expr {$x0 - $reach}] $y0 $x0 $y1]]
lassign [lindex $tag_banks 1] x0 y0 x1 y1
lappend regions "beside tag bank 1" [list $x1 $y0 [expr {$x1 + $reach}] $y1]
lassign [lindex $tag_banks 0] x0 y0
lappend regions "under the tag banks" [list $x0 [expr {$y0 - $reach}] $x1 $y0]
set channel 0
foreach {left right} $data_banks {
  lappend regions "bank channel $channel" [list [lindex $left 2] [lindex $left 1] [lindex $right 0] [lindex $right 3]]
  lappend regions "mouth of bank channel $channel" [list [lindex $left 2] [lindex $left 3] [lindex $right 0] [expr {[lindex $left 3] + $reach}]]
  incr channel
}

# Add up each region's wire length on the horizontal and the vertical
# layers, against the raw tracks that cross it.
set tech [ord::get_db_tech]
set bottom_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $bottom_level && [$layer getRoutingLevel] <= $top_level} {
    dict set layers [$layer getName] [list [$layer getDirection] [expr {[$layer getPitch] / $dbu}]]
  }
}
set demand [dict create]
proc total_of {demand name direction} {
  expr {[dict exists $demand $name $direction] ? [dict get $demand $name $direction] : 0.0}
}
set file [open $segments_file]
while {[gets $file line] >= 0} {
  if {[llength $line] != 6} continue
  lassign $line x0 y0 layer x1 y1 other
  if {$layer ne $other || ![dict exists $layers $layer]} continue
  set x0 [expr {$x0 / $dbu}]
  set y0 [expr {$y0 / $dbu}]
  set x1 [expr {$x1 / $dbu}]
  set y1 [expr {$y1 / $dbu}]
  set direction [lindex [dict get $layers $layer] 0]
  foreach {name box} $regions {
    lassign $box rx0 ry0 rx1 ry1
    if {$direction eq "HORIZONTAL" && $y0 >= $ry0 && $y0 < $ry1} {
      set length [expr {min(max($x0, $x1), $rx1) - max(min($x0, $x1), $rx0)}]
    } elseif {$direction eq "VERTICAL" && $x0 >= $rx0 && $x0 < $rx1} {
      set length [expr {min(max($y0, $y1), $ry1) - max(min($y0, $y1), $ry0)}]
    } else {
      continue
    }
    if {$length > 0} {
      dict set demand $name $direction [expr {[total_of $demand $name $direction] + $length}]
    }
  }
}
close $file

# Count the overflow that the router left in each region.
set overflow_file $::env(REPORTS_DIR)/route_trial_overflow.rpt
set markers {}
if {[file exists $overflow_file]} {
  set file [open $overflow_file]
  while {[gets $file line] >= 0} {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend markers [list $x0 $y0 $x1 $y1]
    }
  }
  close $file
}

# report each region
set report [open $::env(REPORTS_DIR)/route_trial.txt w]
puts $report "# made by flow/route_trial.tcl"
set line [format "%-30s %12s %12s %9s" region horizontal_pct vertical_pct overflow]
puts $report $line
puts $line
foreach {name box} $regions {
  lassign $box rx0 ry0 rx1 ry1
  set usage {}
  foreach direction {HORIZONTAL VERTICAL} {
    set capacity 0.0
    dict for {layer rule} $layers {
      lassign $rule layer_direction pitch
      if {$layer_direction ne $direction} continue
      if {$direction eq "HORIZONTAL"} {
        set capacity [expr {$capacity + ($ry1 - $ry0) / $pitch * ($rx1 - $rx0)}]
      } else {
        set capacity [expr {$capacity + ($rx1 - $rx0) / $pitch * ($ry1 - $ry0)}]
      }
    }
    lappend usage [expr {100.0 * [total_of $demand $name $direction] / $capacity}]
  }
  set count 0
  foreach marker $markers {
    lassign $marker mx0 my0 mx1 my1
    if {$mx0 < $rx1 && $rx0 < $mx1 && $my0 < $ry1 && $ry0 < $my1} {
      incr count
    }
  }
  set line [format "%-30s %12.1f %12.1f %9d" $name {*}$usage $count]
  puts $report $line
  puts $line
}
puts $report "[llength $markers] overflow markers left in the whole block"
close $report
