# Ouse-LSU scan chain reorder

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

proc cell_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# pin or port location
proc pin_point {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$term getAvgXY] found x y
  list $x $y
}

proc manhattan {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc is_buffer {inst} {
  string match {BUF*} [[$inst getMaster] getName]
}

proc leaf_driver {flop} {
  set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 60 "[$flop getName] has an undriven clock pin"
  }
  $driver getInst
}

# clock mux above a flop
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 61 "the clock of [$flop getName] is undriven at [$net getName]"
    }
    set cell [$driver getInst]
    if {[string match {ICG*} [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_buffer $cell]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return $cell
    }
  }
}

# domain of a clock mux
proc root_domain {root} {
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while {1} {
      foreach bterm [$net getBTerms] {
        switch -- [$bterm getName] {
          clk { return core }
          ring_clk { return ring }
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  utl::error FLW 62 "[$root getName] reads neither clk nor ring_clk through buffers"
}

# Find the SI pins and scan_out ports that a chain net reaches through
# buffers. Each comes with the pin on the net itself that leads to it
# and the buffers on the way.
proc chain_sinks {net} {
  set sinks {}
  set pending [list [list $net "" {}]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net entry buffers
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend sinks [list port $bterm [expr {$entry eq "" ? $bterm : $entry}] $buffers]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set first [expr {$entry eq "" ? $iterm : $entry}]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks [list flop $inst $first $buffers]
      } elseif {[is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [list [[$inst findITerm Y] getNet] $first [concat $buffers [list $inst]]]
      }
    }
  }
  return $sinks
}

# Follow a chain from scan_in through SI and QN to its scan_out. The
# head is the net on the first SI, the tail the pin on the last QN net
# that leads to scan_out, and the buffers are those between flops.
proc walk_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set buffers {}
  while {1} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      utl::error FLW 63 "chain $index reaches [llength $sinks] scan sinks after [llength $flops] flops at [$net getName]"
    }
    lassign [lindex $sinks 0] kind sink entry path
    if {$kind eq "port"} {
      if {[$sink getName] ne "scan_out\[$index\]"} {
        utl::error FLW 64 "chain $index ends at [$sink getName]"
      }
      break
    }
    if {![llength $flops]} {
      set head [[$sink findITerm SI] getNet]
    } else {
      lappend buffers {*}$path
    }
    lappend flops $sink
    set net [[$sink findITerm QN] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 65 "chain $index stops at the open QN of [$sink getName]"
    }
  }
  if {![llength $flops]} {
    utl::error FLW 66 "chain $index holds no flop"
  }
  dict create flops $flops head $head tail $entry buffers $buffers
}

# same-leaf hops and stitch wire
proc chain_figures {walk} {
  set flops [dict get $walk flops]
  set driver [[dict get $walk head] getFirstOutput]
  if {$driver eq "NULL"} {
    set driver [lindex [[dict get $walk head] getBTerms] 0]
  }
  set wire [manhattan [pin_point $driver] [pin_point [[lindex $flops 0] findITerm SI]]]
  set same 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    set wire [expr {$wire + [manhattan [pin_point [$from findITerm QN]] [pin_point [$to findITerm SI]]]}]
    if {[leaf_driver $from] eq [leaf_driver $to]} {
      incr same
    }
  }
  set wire [expr {$wire + [manhattan [pin_point [[lindex $flops end] findITerm QN]] [pin_point [dict get $walk tail]]]}]
  list $same [expr {double($wire) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Order points {key x y} from an entry to an exit point by nearest
# neighbor, then reverse stretches while the path gets shorter.
proc shortest_path {points entry exit} {
  set left $points
  set path {}
  set here $entry
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set i 0
    foreach point $left {
      set distance [manhattan $here [lrange $point 1 2]]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
      incr i
    }
    set point [lindex $left $best]
    lappend path $point
    set left [lreplace $left $best $best]
    set here [lrange $point 1 2]
  }

  set count [llength $path]
  set improved 1
  for {set round 0} {$improved && $round < 50} {incr round} {
    set improved 0
    for {set i 0} {$i < $count - 1} {incr i} {
      set before [expr {$i == 0 ? $entry : [lrange [lindex $path $i-1] 1 2]}]
      set first [lrange [lindex $path $i] 1 2]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set last [lrange [lindex $path $j] 1 2]
        set after [expr {$j == $count - 1 ? $exit : [lrange [lindex $path $j+1] 1 2]}]
        set gain [expr {[manhattan $before $first] + [manhattan $last $after] - [manhattan $before $last] - [manhattan $first $after]}]
        if {$gain > 0} {
          set path [concat [lrange $path 0 $i-1] [lreverse [lrange $path $i $j]] [lrange $path $j+1 end]]
          set first [lrange [lindex $path $i] 1 2]
          set improved 1
        }
      }
    }
  }
  lmap point $path {lindex $point 0}
}

# walk the chains as stitched
set walks [dict create]
set pools [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  set walk [walk_chain $index]
  dict set walks $index $walk
  set roots [lsort -unique [lmap flop [dict get $walk flops] {clock_root $flop}]]
  if {[llength $roots] != 1} {
    utl::error FLW 67 "chain $index is clocked from [llength $roots] clock muxes"
  }
  dict lappend pools [lindex $roots 0] $index
  lassign [chain_figures $walk] same wire
  dict set walks $index same $same
  dict set walks $index wire $wire
}
puts "scan_reorder: [dict size $walks] chains walked in [dict size $pools] clock domains"

# Deal each domain's leaf groups to its chains from west to east, in
# chain order. Only the group that straddles a cut between two chains is
# split. Every chain keeps its stitched length, because the shift
# simulation takes the lengths from the stitch report.
set orders [dict create]
dict for {root indices} $pools {
  set domain [root_domain $root]
  set members [dict create]
  foreach index $indices {
    foreach flop [lrange [dict get $walks $index flops] 0 end-1] {
      dict lappend members [leaf_driver $flop] $flop
    }
  }
  set keyed {}
  dict for {leaf flops} $members {
    set xs [lmap flop $flops {lindex [cell_center $flop] 0}]
    set mean [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set sorted [lmap item [lsort -integer -index 0 [lmap flop $flops {list [lindex [cell_center $flop] 0] $flop}]] {lindex $item 1}]
    lappend keyed [list $mean $leaf $sorted]
  }
  set queue {}
  foreach item [lsort -real -index 0 $keyed] {
    lassign $item mean leaf flops
    foreach flop $flops {
      lappend queue [list $leaf $flop]
    }
  }
  puts "scan_reorder: $domain domain, [llength $queue] flops on [dict size $members] leaf nets over chains [join $indices {, }]"

  set taken 0
  foreach index [lsort -integer $indices] {
    set walk [dict get $walks $index]
    # Keep the stitched last flop at the end. The pin that leads from its
    # QN to scan_out can be a repair buffer that also drives logic, so
    # moving that pin to another flop would change the function.
    set last_flop [lindex [dict get $walk flops] end]
    set length [expr {[llength [dict get $walk flops]] - 1}]
    set share [lrange $queue $taken [expr {$taken + $length - 1}]]
    incr taken $length

    # order the leaf groups by their centers
    set groups [dict create]
    foreach item $share {
      dict lappend groups {*}$item
    }
    set driver [[dict get $walk head] getFirstOutput]
    if {$driver eq "NULL"} {
      set driver [lindex [[dict get $walk head] getBTerms] 0]
    }
    set start_point [pin_point $driver]
    set end_point [pin_point [$last_flop findITerm SI]]
    set centers {}
    dict for {leaf flops} $groups {
      set points [lmap flop $flops {cell_center $flop}]
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      dict set centers $leaf [list $x $y]
    }
    set tour [shortest_path [lmap leaf [dict keys $centers] {concat $leaf [dict get $centers $leaf]}] $start_point $end_point]

    # order the flops within each group
    set order {}
    set here $start_point
    foreach leaf $tour next [lrange $tour 1 end] {
      set target [expr {$next eq "" ? $end_point : [dict get $centers $next]}]
      set points [lmap flop [dict get $groups $leaf] {concat $flop [cell_center $flop]}]
      set flops [shortest_path $points $here $target]
      lappend order {*}$flops
      set here [cell_center [lindex $flops end]]
    }

    lappend order $last_flop
    dict set orders $index $order
    dict set walks $index domain $domain
    dict set walks $index groups [dict size $groups]
  }
}

# reconnect SI pins
set moved 0
dict for {index order} $orders {
  set net [dict get $walks $index head]
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne $net} {
      $scan_input disconnect
      $scan_input connect $net
      incr moved
    }
    set net [[$flop findITerm QN] getNet]
  }
  set tail [dict get $walks $index tail]
  if {[$tail getNet] ne $net} {
    utl::error FLW 69 "chain $index no longer ends on the flop that leads to scan_out"
  }
}

# remove idle chain buffers
set removed 0
dict for {index walk} $walks {
  foreach buffer [lreverse [dict get $walk buffers]] {
    set output [[$buffer findITerm Y] getNet]
    set loads [llength [$output getBTerms]]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
  }
}
puts "scan_reorder: $moved SI pins reconnected, $removed chain buffers removed"

# walk again and report
set stream [open $::env(REPORTS_DIR)/scan_reorder.txt w]
puts $stream "# written by flow/scan_reorder.tcl"
puts $stream [format "%-6s %-7s %6s %6s %15s %21s  %s" chain domain flops groups same_leaf_hops wire_um "first and last flop"]
set totals {0 0 0.0 0.0 0}
dict for {index order} $orders {
  set walk [walk_chain $index]
  if {[dict get $walk flops] ne $order} {
    utl::error FLW 69 "chain $index walks [llength [dict get $walk flops]] flops, not the [llength $order] in its new order"
  }
  lassign [chain_figures $walk] same wire
  set old [dict get $walks $index]
  set hops [expr {[llength $order] - 1}]
  puts [format "scan_reorder: chain %2d %-4s %4d flops on %3d leaf nets, %4d to %4d of %4d hops within one leaf net, wire %7.1f to %7.1f um" \
    $index [dict get $old domain] [llength $order] [dict get $old groups] [dict get $old same] $same $hops [dict get $old wire] $wire]
  puts $stream [format "%-6d %-7s %6d %6d %6d to %5d %9.1f to %8.1f  %s %s" $index [dict get $old domain] [llength $order] \
    [dict get $old groups] [dict get $old same] $same [dict get $old wire] $wire [[lindex $order 0] getName] [[lindex $order end] getName]]
  lassign $totals before after wire_before wire_after total_hops
  set totals [list [expr {$before + [dict get $old same]}] [expr {$after + $same}] \
    [expr {$wire_before + [dict get $old wire]}] [expr {$wire_after + $wire}] [expr {$total_hops + $hops}]]
}
close $stream
lassign $totals before after wire_before wire_after total_hops
puts [format "scan_reorder: %d to %d of %d hops within one leaf net, stitch wire %.1f to %.1f um" \
  $before $after $total_hops $wire_before $wire_after]

estimate_parasitics -placement
