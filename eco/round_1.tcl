# Ouse-LSU ECO round 1

source $::env(FLOW_DIR)/post_route_common.tcl
load_design $::env(ECO_INPUT_DB) $::env(ECO_SDC) slow
set block [ord::get_db_block]
report_stage "start"
set start [record_cells $block]

# Repair setup at 850 MHz by Vt swap alone. A swap keeps the cell's
# footprint and pins, so the frozen placement and every routed wire stay
# as they are and the round needs no router.
repair_setup_by_swap $::env(ECO_SETUP_MARGIN) $::env(POST_ROUTE_SWAP_GAIN) 40
report_stage "after setup repair"

# Repair again on the ten worst paths into each endpoint still under the
# margin. Where many registers feed one endpoint, as the store broadcast
# into the load queue's violation index does, one path a round repairs
# each of them in turn and outlasts the rounds.
repair_setup_by_swap $::env(ECO_SETUP_MARGIN) $::env(POST_ROUTE_SWAP_GAIN) 60 10
report_stage "after setup repair on ten paths an endpoint"

# Swap the capturing register, then the launching one, of each path
# that is still under the margin to SLVT. Such a path has no logic cell
# left to swap, or gains little from each further one. At SS an LVT
# register's setup time is about 4 ps longer, and its clock-to-output 10
# to 14 ps longer, than an SLVT one's. The capturing register goes first
# because its swap serves every path into it. The hold sessions that
# follow the round keep the register's flavour, since it is on the
# critical list.
proc path_register {pins side} {
  set candidates [expr {$side eq "capture" ? [lrange $pins 0 0] : [lrange $pins 1 end]}]
  foreach pin $candidates {
    if {[$pin is_top_level_port]} {
      return ""
    }
    set inst [$pin instance]
    if {[is_sequential $inst]} {
      if {[regexp {^(DFF|SDF)} [get_property $inst ref_name]]} {
        return [db_name $inst]
      }
      return ""
    }
  }
  return ""
}

foreach side {capture launch} {
  set paths [failing_paths max $::env(ECO_SETUP_MARGIN)]
  if {![llength $paths]} break
  set registers [dict create]
  foreach path $paths {
    set name [path_register [lindex $path 1] $side]
    if {$name ne ""} {
      dict set registers $name 1
    }
  }
  set swapped {}
  foreach name [dict keys $registers] {
    set inst [$block findInst $name]
    if {[flavour_of [[$inst getMaster] getName]] in {L R} && [swap_flavour $inst SL]} {
      lappend swapped $name
    }
  }
  say "[llength $paths] endpoints under $::env(ECO_SETUP_MARGIN) ps, [llength $swapped] $side registers swapped to SLVT: [lrange $swapped 0 19]"
  report_stage "after the $side register swap"
}

# list what is left under the margin
foreach path [lrange [failing_paths max $::env(ECO_SETUP_MARGIN)] 0 49] {
  lassign $path slack pins
  set left 0
  foreach cell [path_cells $pins] {
    if {[flavour_of [[[$block findInst [lindex $cell 0]] getMaster] getName]] in {L R}} {
      incr left
    }
  }
  say [format "left under the margin: %s at %.1f ps, %d logic cells not SLVT" [get_full_name [lindex $pins 0]] $slack $left]
}

write_setup_critical $::env(POST_ROUTE_SETUP_RESERVE) $::env(POST_ROUTE_CRITICAL)
write_setup_critical $::env(ECO_LATE_RESERVE) [file rootname $::env(POST_ROUTE_CRITICAL)]_late.txt
count_swaps $block $start "round 1"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
write_db $::env(ECO_OUTPUT_DIR)/setup.odb
