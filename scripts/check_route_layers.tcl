# Ouse-LSU routing layer check

set failures 0

proc result {verdict message} {
  global failures
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts "check_route_layers: $verdict $message"
}

if {![file exists $::env(CHECK_DB)]} {
  result FAIL "database $::env(CHECK_DB) is missing, so the routing layers cannot be checked"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Signals may use M1 to M7, and M8 and M9 carry the power grid. The
# routed wires are judged by sign-off, so this check holds the flow's
# layer settings and the block pins that follow from them.
set bottom_level [[$tech findLayer M1] getRoutingLevel]
set top_level [[$tech findLayer M7] getRoutingLevel]
proc signal_layer {name} {
  global tech bottom_level top_level
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    return 0
  }
  set level [$layer getRoutingLevel]
  expr {$level >= $bottom_level && $level <= $top_level}
}

# check the flow's layer settings
foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_LAYERS_HORIZONTAL PIN_LAYERS_VERTICAL} {
  if {![info exists ::env($setting)] || [llength $::env($setting)] == 0} {
    result FAIL "$setting is not set, so it cannot be checked"
    continue
  }
  set wrong [lmap name $::env($setting) {expr {[signal_layer $name] ? [continue] : $name}}]
  if {[llength $wrong]} {
    result FAIL "$setting names [join $wrong {, }], outside the signal layers M1 to M7"
  } else {
    result PASS "$setting is $::env($setting)"
  }
}
if {[info exists ::env(MIN_ROUTING_LAYER)] && [info exists ::env(MAX_ROUTING_LAYER)]
    && [signal_layer $::env(MIN_ROUTING_LAYER)] && [signal_layer $::env(MAX_ROUTING_LAYER)]} {
  set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  if {$low > $high} {
    result FAIL "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER) lies above MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"
  }
}

# check the block pins
set signal_pins 0
set wrong_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  if {!$supply} {
    incr signal_pins
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set name [[$box getTechLayer] getName]
      if {$supply} {
        dict set supply_layers $name 1
      } elseif {![signal_layer $name]} {
        lappend wrong_pins "[$bterm getName] on $name"
      }
    }
  }
}
puts "check_route_layers: $signal_pins signal pins, supply pins on [join [lsort [dict keys $supply_layers]] {, }]"
if {$signal_pins == 0} {
  result FAIL "the database has no signal pins"
} elseif {[llength $wrong_pins]} {
  result FAIL "[llength $wrong_pins] signal pins lie outside M1 to M7, first [join [lrange $wrong_pins 0 4] {, }]"
} else {
  result PASS "every signal pin lies on M1 to M7"
}
set wrong_supply [lmap name [dict keys $supply_layers] {expr {$name in {M8 M9} ? [continue] : $name}}]
if {![dict size $supply_layers]} {
  result FAIL "the database has no supply pins"
} elseif {[llength $wrong_supply]} {
  result FAIL "supply pins on [join $wrong_supply {, }], where the grid has no layer of its own"
} else {
  result PASS "supply pins lie on the grid's M8 and M9"
}

if {$failures} {
  exit 1
}
