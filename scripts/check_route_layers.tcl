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
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Signals may use M1 to M7, and M8 and M9 carry the power grid. The
# ASAP7 cells have their pins on M1, and the stock flow routes from M2
# up (MIN_ROUTING_LAYER M2), so M1 may hold only the bottom of a V1 via
# that lands on a pin of its own net.
set top_layer M7
set bottom_layer M2
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]

# name the decoder's opcodes
set opcodes [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE} {
  dict set opcodes [set ::odb::dbWireDecoder_$name] $name
}

proc add {name amount} {
  upvar 1 totals totals
  dict set totals $name [expr {([dict exists $totals $name] ? [dict get $totals $name] : 0) + $amount}]
}

# pin boxes of a net's instance terminals
proc pin_boxes {net} {
  lmap iterm [$net getITerms] {
    set box [$iterm getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc on_pin {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Decode every signal wire. Two points in a row on one layer form a
# segment, and a via moves the current point to its other layer.
set totals [dict create]
set signal_nets 0
set routed_nets 0
set high_nets {}
set low_nets {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr signal_nets
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  set high 0
  set low 0
  set boxes {}
  set point {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -- [dict get $opcodes $opcode] {
      PATH - JUNCTION - SHORT - VWIRE {
        set point {}
      }
      POINT - POINT_EXT {
        set layer [$decoder getLayer]
        set next [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $point]} {
          set level [$layer getRoutingLevel]
          add "wire [$layer getName]" [expr {(abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])) / $dbu}]
          if {$level > $top_level} {
            incr high
          } elseif {$level < $bottom_level} {
            incr low
          }
        }
        set point $next
      }
      VIA - TECH_VIA {
        set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [$via getBottomLayer]
        set top [$via getTopLayer]
        add "via [$bottom getName]-[$top getName]" 1
        if {[$top getRoutingLevel] > $top_level} {
          incr high
        }
        if {[$bottom getRoutingLevel] < $bottom_level} {
          if {![llength $boxes]} {
            set boxes [pin_boxes $net]
          }
          if {![llength $point] || ![on_pin {*}$point $boxes]} {
            incr low
            add "via [$bottom getName]-[$top getName] away from a pin" 1
          }
        }
      }
      RECT {
        set layer [$decoder getLayer]
        add "patch [$layer getName]" 1
        if {[$layer getRoutingLevel] > $top_level} {
          incr high
        } elseif {[$layer getRoutingLevel] < $bottom_level} {
          incr low
        }
      }
    }
  }
  if {$high} {
    lappend high_nets "[$net getName] ($high shapes)"
  }
  if {$low} {
    lappend low_nets "[$net getName] ($low shapes)"
  }
}
puts "check_route_layers: $routed_nets of $signal_nets signal nets have wires"

# A database without wires cannot be checked, even if it holds the
# guides of a global route, because the detailed router may leave them.
if {$routed_nets == 0} {
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      add "guide [[$guide getLayer] getName]" 1
    }
  }
  dict for {name amount} $totals {
    puts [format "check_route_layers: %-30s %d" $name $amount]
  }
  result FAIL "no signal net has a detailed wire, so the routing layers cannot be checked"
  exit 1
}

# report the use of each layer
foreach name [lsort -dictionary [dict keys $totals]] {
  set amount [dict get $totals $name]
  if {[string match wire* $name]} {
    puts [format "check_route_layers: %-30s %12.1f um" $name $amount]
  } else {
    puts [format "check_route_layers: %-30s %12d" $name $amount]
  }
}

# judge
if {[llength $high_nets]} {
  result FAIL "[llength $high_nets] signal nets reach above $top_layer, first [join [lrange $high_nets 0 4] {, }]"
} else {
  result PASS "no signal wire, via or patch above $top_layer"
}
if {[llength $low_nets]} {
  result FAIL "[llength $low_nets] signal nets use M1 beyond a via on their own pins, first [join [lrange $low_nets 0 4] {, }]"
} else {
  result PASS "M1 holds only V1 vias on the pins of their own nets"
}
if {$failures} {
  exit 1
}
