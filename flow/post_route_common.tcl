# Ouse-LSU post-route repair helpers

proc say {message} {
  puts "[file rootname [file tail [info script]]]: $message"
  flush stdout
}

# Load one corner, the database and one mode's constraints, the way
# sign-off times them: one corner a session, the extracted parasitics
# before the constraints, and the clock gates' Liberty without the
# condition on their clock arc. The port budgets count from the register
# nearest the mean clock arrival, which the constraints pick as they are
# read, so a session with two corners or with estimated wires picks
# another register than sign-off and times the ports against it.
proc load_design {database sdc corner} {
  set spef $::env(POST_ROUTE_SPEF_DIR)/[dict get {slow SS typical TT fast FF} $corner].spef
  if {![file readable $spef]} {
    utl::error FLW 71 "sign-off's parasitics $spef are missing"
  }
  set libs $::env([dict get {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} $corner])
  foreach lib $libs {
    set gated $::env(POST_ROUTE_LIBERTY_DIR)/[file tail $lib]
    if {[string match *_SEQ_* $lib]} {
      if {![file readable $gated]} {
        utl::error FLW 73 "the clock gates' Liberty $gated is missing"
      }
      set lib $gated
    }
    read_liberty $lib
  }
  read_db $database

  # Add the SLVT cells' LEF, which the routed database lacks when no
  # stage before this one used them.
  if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
    read_lef -library $::env(POST_ROUTE_SLVT_LEF)
  }
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
  read_spef $spef
  report_parasitic_annotation
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

proc report_stage {stage} {
  say $stage
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  say "$stage, [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints fail"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# The Vt flavours of a cell share one footprint and differ only in their
# implant layers, so a swap keeps every routed wire where it is.
proc flavour_of {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} {
    return $flavour
  }
  return ""
}

proc swap_flavour {inst flavour} {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(SL|L|R)$} $name _ASAP7_75t_$flavour new_name
  set master [[ord::get_db] findMaster $new_name]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

proc is_sequential {inst} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set name [$master getName]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG)} $name]}
}

# Read every path's slack and pins before any other timing query, which
# frees the paths (OpenROAD stops with signal 11 on a freed one). With
# more than one path an endpoint, each goes through other pins.
proc failing_paths {side margin {per_endpoint 1}} {
  set paths {}
  set unique [expr {$per_endpoint > 1 ? "-unique_paths_to_endpoint" : ""}]
  foreach path_end [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 100000 \
                      -endpoint_path_count $per_endpoint {*}$unique] {
    lappend paths [list [sta::time_sta_ui [$path_end slack]] [[$path_end path] pins]]
  }
  return $paths
}

# Give the database's name of a timer instance. The two spell the
# brackets in a name differently.
proc db_name {sta_inst} {
  [sta::sta_to_db_inst $sta_inst] getName
}

# Record every cell by name and master, so that a session can count the
# cells that it swapped.
proc record_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

# Count the cells that changed master since the record, and fail on any
# added, removed or resized cell, since the routed wires would no longer
# fit them.
proc count_swaps {block start stage} {
  set swapped 0
  set flavours [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
      utl::error FLW 74 "$stage added $name, which has no routed wires"
    }
    set master [[$inst getMaster] getName]
    set start_master [dict get $start $name]
    if {$master eq $start_master} continue
    regsub {_ASAP7_75t_(SL|L|R)$} $master {} base
    regsub {_ASAP7_75t_(SL|L|R)$} $start_master {} start_base
    if {$base ne $start_base} {
      utl::error FLW 75 "$stage changed $name from $start_master to $master, another footprint"
    }
    incr swapped
    dict incr flavours "[flavour_of $start_master] to [flavour_of $master]"
  }
  if {[llength [$block getInsts]] != [dict size $start]} {
    utl::error FLW 76 "$stage removed cells"
  }
  say "$stage swapped $swapped cells: [join [lmap {kind count} $flavours {format "%d %s" $count $kind}] {, }]"
  return $swapped
}

# Swap the driver of every pin over a slew limit at SS to SLVT.
# Sign-off's limit is the Liberty's 320 ps. The timer lists the pins
# over a limit only, so the stage lowers it for the list.
proc slow_drivers {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set_max_transition 320 [current_design]
  set drivers [dict create]
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name slew]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      utl::error FLW 77 "the slew report names $name, which is no pin or port"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [db_name [$driver instance]] $slew
    }
  }
  return $drivers
}

proc repair_slew_by_swap {limit} {
  set block [ord::get_db_block]
  set swapped 0
  set kept {}
  dict for {name slew} [slow_drivers $limit] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 78 "the database has no cell $name"
    }
    if {[flavour_of [[$inst getMaster] getName]] in {L R} && [swap_flavour $inst SL]} {
      incr swapped
    } else {
      lappend kept $name
    }
  }
  say "slew repair swapped $swapped drivers to SLVT; [llength $kept] drivers had no faster flavour: $kept"
}

# Repair setup by swapping the cells on each failing path to SLVT, the
# slowest of them first, until the estimated gain covers the path's
# miss and margin. The resizer's own Vt swap crashes in the global
# router's callback on a database that was not globally routed in the
# session. A swap gains about gain percent of a cell's delay at SS, and
# the rounds correct the estimate.
proc path_cells {pins} {
  set cells {}
  set later ""
  foreach pin [lrange $pins 1 end] {
    if {[$pin is_top_level_port]} break
    set inst [$pin instance]
    if {[is_sequential $inst]} break
    set arrival [get_property $pin arrival_max_fall]
    set rise [get_property $pin arrival_max_rise]
    if {$rise ne "" && ($arrival eq "" || $rise > $arrival)} {
      set arrival $rise
    }
    if {[get_property $pin direction] eq "output"} {
      set later [list [db_name $inst] $arrival]
    } elseif {$later ne ""} {
      lassign $later name output_arrival
      lappend cells [list $name [expr {$output_arrival - $arrival}]]
      set later ""
    }
  }
  return $cells
}

proc repair_setup_by_swap {margin gain rounds {per_endpoint 1}} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [failing_paths max $margin $per_endpoint]
    if {![llength $paths]} break
    set plan [dict create]
    foreach path $paths {
      lassign $path slack pins
      set needed [expr {$margin - $slack}]
      foreach cell [lsort -real -decreasing -index 1 [path_cells $pins]] {
        if {$needed <= 0} break
        lassign $cell name delay
        if {![dict exists $plan $name]} {
          if {[flavour_of [[[$block findInst $name] getMaster] getName]] ni {L R}} continue
          dict set plan $name 1
        }
        set needed [expr {$needed - $gain / 100.0 * $delay}]
      }
    }
    set swapped 0
    foreach name [dict keys $plan] {
      incr swapped [swap_flavour [$block findInst $name] SL]
    }
    set endpoints [lsort -unique [lmap path $paths {get_full_name [lindex $path 1 0]}]]
    say "round $round: [llength $endpoints] endpoints under $margin ps, $swapped cells swapped to SLVT"
    if {$swapped == 0} break
  }
}

# List the cells whose output, or a register's data pin, has less setup
# slack than the reserve at SS. The hold sessions leave them at their
# flavour.
proc write_setup_critical {reserve file} {
  set critical [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $reserve} {
      dict set critical [db_name [$pin instance]] 1
    }
  }

  # add registers that setup needs at their data pins
  foreach pin [all_registers -edge_triggered -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $reserve} {
      dict set critical [db_name [$pin instance]] 1
    }
  }
  set stream [open $file w]
  puts $stream [join [dict keys $critical] \n]
  close $stream
  say "[dict size $critical] cells have less than $reserve ps of setup slack at SS"
}

# Registers on port paths, found by connectivity: forward from every
# data input and back from every output through the logic, to the first
# register. The ports in skip (clocks, scan controls held by case
# analysis, raw resets) are left out.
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

# The late clock arrival at each register of clock clk, by database
# name.
proc register_arrivals {block clock} {
  set arrivals [dict create]
  foreach inst [$block getInsts] {
    if {![is_register [$inst getMaster]]} continue
    set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/CLK"]
    if {$pin eq ""} continue
    if {$clock ni [lmap c [get_property $pin clocks] {get_name $c}]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      dict set arrivals [$inst getName] $arrival
    }
  }
  return $arrivals
}

# The clock cells above a register, from the register up to the clock
# port: buffers, inverters and clock gates, by database name.
proc clock_path_cells {inst} {
  set cells {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    lappend cells $cell
    set iterm "NULL"
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
        set iterm $input
      }
    }
  }
  return $cells
}

# Sign-off holds the registers on port paths within 5% of the period of
# the mean clock arrival (the limits, clocks). The tree stage delays the
# clock of registers that miss setup, and the routed tree's long wires
# can put a few of them further out. This brings each port register
# that arrives more than target ps after the mean at SS earlier, by
# swapping the clock cells above it to SLVT: only cells all of whose
# registers arrive after the mean, so that no early register moves
# further from it. The arrivals carry the constraints' late derate.
proc repair_port_skew_by_swap {block skip clock target rounds} {
  set ports [port_registers $block $skip]
  for {set round 1} {$round <= $rounds + 1} {incr round} {
    set arrivals [register_arrivals $block $clock]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    # the earliest register below each clock cell
    set earliest [dict create]
    set late {}
    dict for {name arrival} $arrivals {
      set inst [$block findInst $name]
      set cells [clock_path_cells $inst]
      foreach cell $cells {
        set cell_name [$cell getName]
        if {![dict exists $earliest $cell_name] || [dict get $earliest $cell_name] > $arrival} {
          dict set earliest $cell_name $arrival
        }
      }
      if {[dict exists $ports $name] && $arrival - $mean > $target} {
        lappend late [list $name $arrival $cells]
      }
    }
    set worst [tcl::mathfunc::max {*}[lmap name [dict keys $ports] {
      expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] - $mean : -1e9}
    }]]
    say [format "port skew round %d: mean %.1f ps over %d registers, %d port registers more than %.1f ps after it, the latest %+.1f ps" \
      $round $mean [dict size $arrivals] [llength $late] $target $worst]
    if {![llength $late] || $round > $rounds} break
    set swapped 0
    foreach entry [lsort -real -decreasing -index 1 $late] {
      lassign $entry name arrival cells
      foreach cell $cells {
        if {[dict get $earliest [$cell getName]] <= $mean} break
        if {[flavour_of [[$cell getMaster] getName]] in {L R}} {
          incr swapped [swap_flavour $cell SL]
        }
      }
    }
    say "port skew round $round: $swapped clock cells swapped to SLVT"
    if {$swapped == 0} break
  }
  dict for {name inst} $ports {
    if {[dict exists $arrivals $name] && [dict get $arrivals $name] - $mean > $target} {
      say [format "port skew: %s still %+.1f ps after the mean" $name [expr {[dict get $arrivals $name] - $mean}]]
    }
  }
}
