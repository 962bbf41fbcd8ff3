# Ouse-LSU post-route hold repair at FF

source [file join [file dirname [info script]] post_route_common.tcl]
load_design $::env(POST_ROUTE_INPUT) $::env(POST_ROUTE_SDC) fast
set block [ord::get_db_block]
report_stage "start"
set start [record_cells $block]

set stream [open $::env(POST_ROUTE_CRITICAL)]
set critical [dict create]
foreach name [split [read -nonewline $stream] \n] {
  dict set critical $name 1
}
close $stream
say "[dict size $critical] cells stay at their flavour for setup at SS"

# Name the logic cells on a path's data arc, from the endpoint back to
# the launching register or port.
proc data_cells {pins} {
  set names {}
  foreach pin [lrange $pins 1 end] {
    if {[$pin is_top_level_port]} break
    set inst [$pin instance]
    if {[is_sequential $inst]} break
    if {[get_property $pin direction] eq "output"} {
      lappend names [db_name $inst]
    }
  }
  return $names
}

# Slow the cells on each path under the margin by one flavour, SLVT to
# LVT and LVT to RVT, and time again, until every path meets the margin
# or has no cell left to slow. Cells that setup needs keep their flavour.
set margin $::env(POST_ROUTE_HOLD_MARGIN)
set slower {SL L L R}
for {set round 1} {$round <= 6} {incr round} {
  set paths [failing_paths min $margin]
  if {![llength $paths]} break
  set plan [dict create]
  foreach path $paths {
    foreach name [data_cells [lindex $path 1]] {
      if {![dict exists $critical $name]} {
        dict set plan $name 1
      }
    }
  }
  set swapped 0
  foreach name [dict keys $plan] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 78 "the database has no cell $name"
    }
    set flavour [flavour_of [[$inst getMaster] getName]]
    if {[dict exists $slower $flavour] && [swap_flavour $inst [dict get $slower $flavour]]} {
      incr swapped
    }
  }
  say "round $round: [llength $paths] endpoints under $margin ps, $swapped cells slowed by one flavour"
  if {$swapped == 0} break
}
report_stage "after hold repair"

# list what is left under the margin
foreach path [lrange [failing_paths min $margin] 0 49] {
  lassign $path slack pins
  say [format "left under the margin: %s at %.1f ps" [get_full_name [lindex $pins 0]] $slack]
}

count_swaps $block $start "the FF session"
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
write_db $::env(POST_ROUTE_OUTPUT)
