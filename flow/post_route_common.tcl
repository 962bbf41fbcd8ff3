# Ouse-LSU post-route repair helpers

proc say {message} {
  puts "[file rootname [file tail [info script]]]: $message"
  flush stdout
}

# Load both corners, the database and one mode's constraints, then
# sign-off's parasitics of the routed database, one file a corner: setup
# is judged at SS with the slow extraction and hold at FF with the fast
# one, as sign-off does. The nets that a repair changes are estimated
# from their placement.
proc load_design {database sdc} {
  set spef_dir $::env(POST_ROUTE_SPEF_DIR)
  foreach corner {SS FF} {
    if {![file readable $spef_dir/$corner.spef]} {
      utl::error FLW 71 "sign-off's parasitics $spef_dir/$corner.spef are missing"
    }
  }
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_db $database
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef -corner slow $spef_dir/SS.spef
  read_spef -corner fast $spef_dir/FF.spef
  report_parasitic_annotation
  est::set_parasitics_src placement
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

# Record every cell by name, master and location, so that a session
# knows afterwards which cells it added, changed or moved.
proc record_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  say "[dict size $cells] cells at the start"
  return $cells
}

# Legalize only the new and resized cells, with every other cell
# locked so that its routed wires stay valid. Then take the wires off
# the nets of every new, resized or moved cell and route them globally.
proc legalize_and_reroute {block start} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {100 100}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set added 0
  set changed 0
  set moved 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
      incr added
    } else {
      lassign [dict get $start $name] master location
      if {$master ne [[$inst getMaster] getName]} {
        incr changed
      } elseif {$location ne [$inst getLocation]} {
        incr moved
      } else {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set removed 0
  dict for {name value} $start {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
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
  say "$added cells added, $removed removed, $changed resized and $moved moved"
  say "[dict size $nets] nets of those cells, $destroyed of which still had wires"
  set grt_args {}
  if {$::env(GRT_ALLOW_CONGESTION) == 1} {
    lappend grt_args -allow_congestion
  }
  global_route -end_incremental {*}$grt_args \
    -congestion_report_file $::env(REPORTS_DIR)/[file rootname [file tail [info script]]]_congestion.rpt
}
