# Ouse-LSU clock skew at the registers

proc say {message} {
  puts "clock_skew: $message"
  flush stdout
}

proc give_up {message} {
  say "FAIL $message"
  exit 1
}

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set database [setting SKEW_DB ""]
if {$database eq "" || ![file readable $database]} {
  give_up "no readable database in SKEW_DB ('$database')"
}
set constraints [setting SKEW_SDC [setting SDC_FILE ""]]
if {$constraints eq "" || ![file readable $constraints]} {
  give_up "no readable SDC in SKEW_SDC or SDC_FILE ('$constraints')"
}
set clock_name [setting SKEW_CLOCK clk]
set corners [setting SKEW_CORNERS "slow fast"]

# load each corner's libraries
define_corners {*}$corners
foreach corner $corners {
  set variable [string toupper $corner]_LIB_FILES
  if {![info exists ::env($variable)] || ![llength $::env($variable)]} {
    give_up "no Liberty files for corner $corner in $variable"
  }
  say "reading the $corner corner's [llength $::env($variable)] Liberty files"
  foreach lib $::env($variable) {
    read_liberty -corner $corner $lib
  }
}

say "reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$database holds no block"
}

# Read SPEF for every corner when any is given, else estimate the
# parasitics from placement with the clock wires on M5, as the tree
# was built.
set spef_files {}
foreach corner $corners {
  set spef [setting SKEW_SPEF_[string toupper $corner] ""]
  if {$spef ne ""} {
    dict set spef_files $corner $spef
  }
}
if {[dict size $spef_files]} {
  foreach corner $corners {
    if {![dict exists $spef_files $corner] || ![file readable [dict get $spef_files $corner]]} {
      give_up "SPEF given for [dict keys $spef_files] but none readable for corner $corner"
    }
    say "reading [dict get $spef_files $corner] for corner $corner"
    read_spef -corner $corner [dict get $spef_files $corner]
  }
  set parasitics SPEF
} else {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# constraints against the built tree
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
if {[llength [get_clocks -quiet $clock_name]] == 0} {
  give_up "$constraints defines no clock $clock_name"
}

# Sort the clock pins into registers and SRAMs. Clock gates drive the
# tree and are no sinks of it.
set register_pins {}
set sram_pins {}
foreach {edge option} {rise -rise_clock fall -fall_clock} {
  foreach pin [all_registers $option $clock_name -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock]} {
      lappend sram_pins [list $pin $edge]
    } elseif {![string match ICG* [$master getName]]} {
      lappend register_pins [list $pin $edge]
    }
  }
}
if {![llength $register_pins]} {
  give_up "no register clock pin is clocked by $clock_name"
}
say "[llength $register_pins] register and [llength $sram_pins] SRAM clock pins on $clock_name, $parasitics"

# Read the late arrival of each pin's active edge at every corner from
# the path tags, which name the corner and the clock.
proc late_arrivals {pins clock} {
  set found {}
  foreach item $pins {
    lassign $item pin edge
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) [v^] \(clock prop} [$path tag] -> corner tag_clock] && $tag_clock eq $clock} {
        set time [expr {[$path arrival] * 1e12}]
        if {![dict exists $found $corner $pin] || $time > [dict get $found $corner $pin]} {
          dict set found $corner $pin $time
        }
      }
    }
    $paths finish
  }
  return $found
}

proc summary {times} {
  set values [dict values $times]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "min %7.1f  mean %7.1f  max %7.1f  spread %6.1f ps" $low $mean $high [expr {$high - $low}]
}

# Search the graph first, because the path iterators only read the
# arrivals that the last search left.
sta::worst_slack_cmd max
set registers [late_arrivals $register_pins $clock_name]
set srams [late_arrivals $sram_pins $clock_name]
set failed 0
foreach corner $corners {
  set count [expr {[dict exists $registers $corner] ? [dict size [dict get $registers $corner]] : 0}]
  if {$count != [llength $register_pins]} {
    say "FAIL corner $corner gives a propagated arrival for $count of [llength $register_pins] register clock pins"
    incr failed
    continue
  }
  say [format "corner %-5s registers %5d  %s" $corner $count [summary [dict get $registers $corner]]]
  if {[llength $sram_pins]} {
    set count [expr {[dict exists $srams $corner] ? [dict size [dict get $srams $corner]] : 0}]
    if {$count != [llength $sram_pins]} {
      say "FAIL corner $corner gives a propagated arrival for $count of [llength $sram_pins] SRAM clock pins"
      incr failed
      continue
    }
    say [format "corner %-5s SRAMs     %5d  %s" $corner $count [summary [dict get $srams $corner]]]
    set listed [lmap {pin time} [dict get $srams $corner] {list [sta::get_full_name $pin] $time}]
    foreach item [lsort -index 0 $listed] {
      say [format "corner %-5s   %-48s %7.1f ps" $corner {*}$item]
    }
  }

  # Compare the capture and launch registers' arrivals on the worst
  # setup and the worst hold path into each register endpoint.
  set arrival_of [dict create]
  dict for {pin time} [dict get $registers $corner] {
    dict set arrival_of [sta::get_full_name [$pin instance]] $time
  }
  foreach {side check} {max setup min hold} {
    set pairs 0
    set low ""
    set high ""
    foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {![$path_end is_check]} continue
      set capture [sta::get_full_name [[$path_end pin] instance]]
      set launch [sta::get_full_name [[[[$path_end path] start_path] pin] instance]]
      if {![dict exists $arrival_of $capture] || ![dict exists $arrival_of $launch]} continue
      set skew [expr {[dict get $arrival_of $capture] - [dict get $arrival_of $launch]}]
      if {$low eq "" || $skew < [lindex $low 0]} {
        set low [list $skew $launch $capture]
      }
      if {$high eq "" || $skew > [lindex $high 0]} {
        set high [list $skew $launch $capture]
      }
      incr pairs
    }
    if {!$pairs} {
      say "FAIL corner $corner has no timed $check path between two registers of $clock_name"
      incr failed
      continue
    }
    say [format "corner %-5s %s paths %5d  capture minus launch from %6.1f to %6.1f ps" $corner $check $pairs [lindex $low 0] [lindex $high 0]]
    foreach {label extreme} [list earliest $low latest $high] {
      say [format "corner %-5s   %s capture, %s to %s" $corner $label [lindex $extreme 1] [lindex $extreme 2]]
    }
  }
}
if {$failed} {
  exit 1
}
say "arrivals read at every corner"
