# Ouse-LSU floorplan and scan check

set failures 0
set notes 0

proc fail {message} {
  global failures
  incr failures
  puts "check_floorplan: FAIL $message"
}

proc pass {message} {
  puts "check_floorplan: PASS $message"
}

proc note {message} {
  global notes
  incr notes
  puts "check_floorplan: note $message"
}

proc near {value target tolerance} {
  expr {abs($value - $target) <= $tolerance}
}

# Both databases must exist, or nothing can be checked.
foreach name {FLOORPLAN_START_DB FLOORPLAN_DB} {
  if {![file exists $::env($name)]} {
    fail "database $::env($name) is missing"
  }
}
if {$failures} {
  utl::error FLW 8 "$failures databases are missing"
}

# flow settings
set settings {
  CORE_UTILIZATION 56
  CORE_ASPECT_RATIO 1.3
  MIN_ROUTING_LAYER M2
  MAX_ROUTING_LAYER M7
  PIN_LAYERS_HORIZONTAL {M4 M6}
  PIN_LAYERS_VERTICAL {M5 M7}
  DATA_BANK_CHANNEL 15
  MIN_MACRO_GAP 14
}
dict for {name target} $settings {
  if {![info exists ::env($name)]} {
    fail "setting $name is missing"
  } elseif {$::env($name) ne $target} {
    fail "setting $name is $::env($name), the target is $target"
  } else {
    pass "setting $name = $target"
  }
}

# Utilization and aspect at the start of placement count cells, taps and
# macros over the core. That database goes into a second odb database,
# since this session reads the placed one next.
set start [odb::dbDatabase_create]
odb::read_db $start $::env(FLOORPLAN_START_DB)
set block [[$start getChip] getBlock]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $used / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
if {[near $utilization $::env(CORE_UTILIZATION) 0.5]} {
  pass [format "utilization at the start of placement %.2f%%" $utilization]
} else {
  fail [format "utilization at the start of placement is %.2f%%, the target is %s%% within 0.5" $utilization $::env(CORE_UTILIZATION)]
}
if {[near $aspect $::env(CORE_ASPECT_RATIO) 0.013]} {
  pass [format "core aspect %.3f" $aspect]
} else {
  fail [format "core aspect is %.3f, the target is %s within 1%%" $aspect $::env(CORE_ASPECT_RATIO)]
}
odb::dbDatabase_destroy $start

# the placed design
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# find the banks, west to east
proc banks_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
set data_banks [banks_of $block $::env(DATA_BANK_MASTER)]
set tag_banks [banks_of $block $::env(TAG_BANK_MASTER)]

# Data banks form four facing pairs along the south edge, left MY and
# right R0, with the channel in each pair and the row flush east.
if {[llength $data_banks] != 8} {
  fail "[llength $data_banks] data banks, the plan has 8"
} else {
  set channel [expr {round($::env(DATA_BANK_CHANNEL) * $dbu)}]
  set row_ok 1
  foreach {left right} $data_banks {
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
      fail "data bank pair [$left getName], [$right getName] is [$left getOrient] and [$right getOrient], the plan has MY and R0"
      set row_ok 0
    }
    if {[$right_box xMin] - [$left_box xMax] != $channel} {
      fail [format "channel beside [$left getName] is %.3f um wide" [expr {([$right_box xMin] - [$left_box xMax]) / $dbu}]]
      set row_ok 0
    }
    if {[$left_box yMin] != [$core yMin] || [$right_box yMin] != [$core yMin]} {
      fail "data bank pair [$left getName], [$right getName] is off the south edge"
      set row_ok 0
    }
  }
  foreach {first second} [lrange $data_banks 1 end-1] {
    if {[[$second getBBox] xMin] != [[$first getBBox] xMax]} {
      fail "data bank pairs at [$first getName] and [$second getName] do not abut"
      set row_ok 0
    }
  }
  if {[[[lindex $data_banks end] getBBox] xMax] != [$core xMax]} {
    fail "the data bank row is off the east edge"
    set row_ok 0
  }
  if {$row_ok} {
    pass "data banks in four facing pairs with [expr {$channel / $dbu}] um channels, flush south and east"
  }
}

# Tag banks stand back to back in the middle of the north edge, left R0
# and right MY. They may end up to one M4 pitch below the edge, which
# keeps their pins on the tracks.
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
if {[llength $tag_banks] != 2} {
  fail "[llength $tag_banks] tag banks, the plan has 2"
} else {
  lassign $tag_banks left right
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
  if {[$left getOrient] ne "R0" || [$right getOrient] ne "MY"} {
    fail "tag banks are [$left getOrient] and [$right getOrient], the plan has R0 and MY back to back"
  } elseif {[$left_box xMax] != [$right_box xMin]} {
    fail "tag banks do not stand back to back"
  } elseif {[$core yMax] - [$left_box yMax] >= $m4_pitch || [$core yMax] - [$right_box yMax] >= $m4_pitch || [$left_box yMax] > [$core yMax]} {
    fail "tag banks are off the north edge"
  } elseif {abs([$left_box xMax] - $middle) > $dbu} {
    fail [format "tag banks meet %.3f um from the middle of the north edge" [expr {([$left_box xMax] - $middle) / $dbu}]]
  } else {
    pass "tag banks back to back, R0 and MY, in the middle of the north edge"
  }
}

# Keep-outs: no row within the halo of a macro, and a placement blockage
# over every gap beside a macro that is narrower than the minimum.
set macros [concat $data_banks $tag_banks]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
}
set blockages [lmap blockage [$block getBlockages] {
  set box [$blockage getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc covered {box boxes} {
  lassign $box bx0 by0 bx1 by1
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    if {$x0 <= $bx0 && $y0 <= $by0 && $x1 >= $bx1 && $y1 >= $by1} {
      return 1
    }
  }
  return 0
}
set bad_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach keepout $keepouts {
    if {[overlaps $row_box $keepout]} {
      incr bad_rows
      break
    }
  }
}
if {$bad_rows} {
  fail "$bad_rows rows reach into a $::env(MACRO_HALO) um macro halo"
} else {
  pass "rows clear of the $::env(MACRO_HALO) um macro halos"
}
set limit [expr {round($::env(MIN_MACRO_GAP) * $dbu)}]
set open_gaps 0
set narrow_gaps 0
foreach inst $macros {
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set right [$box xMax]
  set top [$box yMax]
  set west [expr {$left - [$core xMin]}]
  set east [expr {[$core xMax] - $right}]
  set south [expr {$bottom - [$core yMin]}]
  set north [expr {[$core yMax] - $top}]
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox yMin] < $top && [$obox yMax] > $bottom} {
      if {[$obox xMax] <= $left} { set west [expr {min($west, $left - [$obox xMax])}] }
      if {[$obox xMin] >= $right} { set east [expr {min($east, [$obox xMin] - $right)}] }
    }
    if {[$obox xMin] < $right && [$obox xMax] > $left} {
      if {[$obox yMax] <= $bottom} { set south [expr {min($south, $bottom - [$obox yMax])}] }
      if {[$obox yMin] >= $top} { set north [expr {min($north, [$obox yMin] - $top)}] }
    }
  }
  set gaps {}
  if {$west > 2 * $halo && $west < $limit} { lappend gaps [list [expr {$left - $west + $halo}] $bottom [expr {$left - $halo}] $top] }
  if {$east > 2 * $halo && $east < $limit} { lappend gaps [list [expr {$right + $halo}] $bottom [expr {$right + $east - $halo}] $top] }
  if {$south > 2 * $halo && $south < $limit} { lappend gaps [list $left [expr {$bottom - $south + $halo}] $right [expr {$bottom - $halo}]] }
  if {$north > 2 * $halo && $north < $limit} { lappend gaps [list $left [expr {$top + $halo}] $right [expr {$top + $north - $halo}]] }
  foreach gap $gaps {
    incr narrow_gaps
    if {![covered $gap $blockages]} {
      incr open_gaps
    }
  }
}
if {$open_gaps} {
  fail "$open_gaps of $narrow_gaps gaps under $::env(MIN_MACRO_GAP) um beside a macro have no placement blockage"
} else {
  pass "$narrow_gaps gaps under $::env(MIN_MACRO_GAP) um beside the macros, all blocked"
}

# Once the cells are legal, none may sit in a keep-out.
if {[catch {check_placement} message]} {
  note "cells are not legalized yet, so only the rows were held to the keep-outs"
} else {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach keepout [concat $keepouts $blockages] {
      if {[overlaps $cell_box $keepout]} {
        incr intruders
        break
      }
    }
  }
  if {$intruders} {
    fail "$intruders cells sit in a macro keep-out"
  } else {
    pass "no cell in a macro keep-out"
  }
}

# Pins sit on the edge that their interface belongs to, on its layers.
set edges [dict create \
  west [list $::env(PINS_WEST) $::env(PIN_LAYERS_HORIZONTAL)] \
  north [list $::env(PINS_NORTH) $::env(PIN_LAYERS_VERTICAL)] \
  east [list $::env(PINS_EAST) $::env(PIN_LAYERS_HORIZONTAL)] \
  south [list $::env(PINS_SOUTH) $::env(PIN_LAYERS_VERTICAL)]]
set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set edge ""
  dict for {side rule} $edges {
    foreach pattern [lindex $rule 0] {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr counted
      set layer [[$box getTechLayer] getName]
      set side [expr {
        [$box xMin] == [$die xMin] ? "west" :
        [$box xMax] == [$die xMax] ? "east" :
        [$box yMin] == [$die yMin] ? "south" :
        [$box yMax] == [$die yMax] ? "north" : "inside"}]
      if {$edge eq "" || $side ne $edge || $layer ni [lindex [dict get $edges $edge] 1]} {
        incr misplaced
        if {$misplaced <= 10} {
          fail "pin $name is on the $side edge on $layer, the plan has [expr {$edge eq {} ? {no edge} : $edge}]"
        }
      }
    }
  }
}
if {$counted == 0} {
  fail "no pin is placed"
} elseif {$misplaced == 0} {
  pass "$counted pins on their edges and layers"
} elseif {$misplaced > 10} {
  fail "$misplaced pins misplaced in all"
}

# Every flop but a synchronizer's first stage is a scan flop.
set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $::env(SCAN_FLOP_MASTER)* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $master] && ![string match $::env(SCAN_SKIP_PATTERN) [$inst getName]]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  fail "$plain_flops flops outside the synchronizers' first stages are not scan flops"
} else {
  pass "[llength $scan_flops] scan flops, every other flop a synchronizer first stage"
}

# Chains are stitched after global placement, so they are held by
# check_scan_chains.tcl on the routed database.
note "scan chains are left to check_scan_chains.tcl"

puts "check_floorplan: $failures failed, $notes notes"
if {$failures} {
  utl::error FLW 7 "$failures floorplan checks failed"
}
