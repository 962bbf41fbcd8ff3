# Ouse-LSU post-route hold repair

source [file join [file dirname [info script]] post_route_common.tcl]
load_design $::env(POST_ROUTE_INPUT) $::env(POST_ROUTE_SDC) $::env(POST_ROUTE_CORNER)
set block [ord::get_db_block]
report_stage "start"
set start [record_cells $block]

# POST_ROUTE_CRITICAL names one or more lists, each of which must be
# there.
set critical [dict create]
foreach file $::env(POST_ROUTE_CRITICAL) {
  set stream [open $file]
  foreach name [split [read -nonewline $stream] \n] {
    dict set critical $name 1
  }
  close $stream
}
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
proc slow_data_cells {margin critical} {
  set block [ord::get_db_block]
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
}
set margin $::env(POST_ROUTE_HOLD_MARGIN)
slow_data_cells $margin $critical
report_stage "after hold repair"

# Name the register that launches a path, or nothing for a port or a
# macro.
proc launch_register {pins} {
  foreach pin [lrange $pins 1 end] {
    if {[$pin is_top_level_port]} {
      return ""
    }
    set inst [$pin instance]
    if {[is_sequential $inst]} {
      set name [db_name $inst]
      if {[regexp {^(DFF|SDF)} [get_property $inst ref_name]]} {
        return $name
      }
      return ""
    }
  }
  return ""
}

# Slow the register that launches each path still under the margin by
# one flavour, unless setup needs it at its data pin or its output. Most
# such paths are a scan hop or a register feeding the next stage with no
# logic between, where no data cell is left to slow, and a register's
# clock-to-output is slower by about 6 ps at FF in RVT than in LVT.
proc slow_launch_registers {margin critical} {
  set block [ord::get_db_block]
  set slower {SL L L R}
  for {set round 1} {$round <= 2} {incr round} {
    set paths [failing_paths min $margin]
    if {![llength $paths]} break
    set plan [dict create]
    foreach path $paths {
      set name [launch_register [lindex $path 1]]
      if {$name ne "" && ![dict exists $critical $name]} {
        dict set plan $name 1
      }
    }
    set swapped 0
    foreach name [dict keys $plan] {
      set inst [$block findInst $name]
      set flavour [flavour_of [[$inst getMaster] getName]]
      if {[dict exists $slower $flavour] && [swap_flavour $inst [dict get $slower $flavour]]} {
        incr swapped
      }
    }
    say "register round $round: [llength $paths] endpoints under $margin ps, $swapped launching registers slowed by one flavour"
    if {$swapped == 0} break
  }
}
if {$::env(POST_ROUTE_SLOW_REGISTERS)} {
  slow_launch_registers $margin $critical
  report_stage "after slowing the launching registers"
}

# Name the buffers that drive a register's clock pin, up to levels
# buffers up its tree.
proc clock_buffers {inst levels} {
  set buffers {}
  set iterm [$inst findITerm CLK]
  for {set level 0} {$iterm ne "NULL" && $level < $levels} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    lappend buffers $driver
    set iterm [$driver findITerm A]
  }
  return $buffers
}

# A register that still misses hold with every cell on its data path at
# its slowest flavour gets an earlier clock: the buffers that drive its
# clock pin, up to POST_ROUTE_CLOCK_LEVELS levels, go to SLVT. Then the
# data cells are slowed again for any path that this made short, such as
# one launched from those registers.
set misses [failing_paths min 0]
if {[llength $misses] && $::env(POST_ROUTE_CLOCK_LEVELS) > 0} {
  set buffers [dict create]
  foreach path $misses {
    set end [lindex $path 1 0]
    if {[$end is_top_level_port] || ![is_sequential [$end instance]]} continue
    set inst [$end instance]
    foreach buffer [clock_buffers [sta::sta_to_db_inst $inst] $::env(POST_ROUTE_CLOCK_LEVELS)] {
      if {[flavour_of [[$buffer getMaster] getName]] in {L R}} {
        dict set buffers [$buffer getName] $buffer
      }
    }
  }
  foreach buffer [dict values $buffers] {
    swap_flavour $buffer SL
  }
  say "[llength $misses] endpoints miss hold; [dict size $buffers] clock buffers above their registers swapped to SLVT: [dict keys $buffers]"
  slow_data_cells $margin $critical
  report_stage "after the clock buffer swap"
}

# list what is left under the margin
foreach path [lrange [failing_paths min $margin] 0 49] {
  lassign $path slack pins
  say [format "left under the margin: %s at %.1f ps" [get_full_name [lindex $pins 0]] $slack]
}

# The SS functional session repairs setup once more. A clock buffer swap
# in an earlier session at FF moves every register below the buffer
# earlier at SS too, which shortens setup at those registers and moves
# the mean arrival that the port budgets count from: on the thirteenth
# route three port paths into registers under such a swap missed setup
# by up to 14.4 ps at sign-off. The cells that setup needs after this
# are listed for the later sessions.
if {[info exists ::env(POST_ROUTE_SETUP_REPAIR)] && $::env(POST_ROUTE_SETUP_REPAIR)} {
  if {$::env(POST_ROUTE_CORNER) ne "slow"} {
    utl::error FLW 79 "setup repair runs only in a session at SS"
  }
  report_stage "before the setup repair"
  repair_setup_by_swap $::env(POST_ROUTE_SETUP_MARGIN) $::env(POST_ROUTE_SWAP_GAIN) 20
  report_stage "after the setup repair"
  write_setup_critical $::env(POST_ROUTE_SETUP_RESERVE) $::env(POST_ROUTE_CRITICAL_OUT)
}

count_swaps $block $start "the $::env(POST_ROUTE_CORNER) session"
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
write_db $::env(POST_ROUTE_OUTPUT)
