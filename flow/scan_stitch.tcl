# Ouse-LSU scan chain stitching

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_2_place_gp.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

proc buffer_master {master} {
  string match {BUF*} [$master getName]
}

proc position {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc port_position {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Find the cell that each functional clock port drives through its buffers.
# That cell is the output of the domain's clock mux.
set mux_domain [dict create]
foreach {port domain} {clk core ring_clk ring} {
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      utl::error FLW 20 "$port reaches [llength $loads] cells before its clock mux"
    }
    set cell [[lindex $loads 0] getInst]
    if {![buffer_master [$cell getMaster]]} break
    set net [[$cell findITerm Y] getNet]
  }
  dict set mux_domain [$cell getName] $domain
  puts "scan_stitch: $port selects the $domain clock in [$cell getName]"
}

# Walk a clock pin back through buffers and clock gates to the cell that
# drives the tree.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {[string match {ICG*} [$master getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[buffer_master $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return [$cell getName]
    }
  }
  return "no net"
}

# Sort the scan flops by domain. A scan flop whose D comes from a plain
# flop, through inverters or buffers at most, is a synchronizer's second
# stage, since only first stages stayed plain flops.
set flops [dict create core {} ring {}]
set second_stages {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match {ICG*} [$master getName]]} continue
  if {[$master findMTerm SI] eq "NULL"} {
    incr plain_flops
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $mux_domain $root]} {
    utl::error FLW 21 "[$inst getName] is clocked from $root, not from a clock mux"
  }
  dict lappend flops [dict get $mux_domain $root] $inst

  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(INV|BUF)} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver ne "NULL"} {
    set data_master [[$driver getInst] getMaster]
    if {[$data_master isSequential] && ![$data_master isBlock] && [$data_master findMTerm SI] eq "NULL"} {
      lappend second_stages $inst
    }
  }
}
puts "scan_stitch: [llength [dict get $flops core]] core and [llength [dict get $flops ring]] ring scan flops, [llength $second_stages] synchronizer second stages, $plain_flops synchronizer first stages left off the chains"

# Give each domain chains in proportion to its flops, at least one. The
# ring domain takes the highest chain numbers.
set total [expr {[llength [dict get $flops core]] + [llength [dict get $flops ring]]}]
set ring_chains [expr {max(1, round($chain_count * double([llength [dict get $flops ring]]) / $total))}]
set core_chains [expr {$chain_count - $ring_chains}]

# Order a group of flops along vertical lanes, up the even lanes and down
# the odd ones, so that the chain starts and ends at the bottom near the
# scan pins. Every even lane count is tried and the shortest kept.
proc serpentine {group entry exit} {
  set placed {}
  foreach inst $group {
    set box [$inst getBBox]
    lappend placed [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lmap item $placed {lindex $item 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x0 + 1}]
  set best {}
  set best_length -1
  for {set lanes 2} {$lanes <= 40} {incr lanes 2} {
    set keyed {}
    foreach item $placed {
      lassign $item inst x y
      set lane [expr {($x - $x0) * $lanes / $width}]
      set along [expr {$lane % 2 ? 999999 - $y : $y}]
      lappend keyed [list [expr {$lane * 1000000 + $along}] $inst $x $y]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set previous $entry
    set length 0
    foreach item $keyed {
      set point [lrange $item 2 3]
      incr length [distance $previous $point]
      set previous $point
    }
    incr length [distance $previous $exit]
    if {$best_length < 0 || $length < $best_length} {
      set best_length $length
      set best [lmap item $keyed {lindex $item 1}]
    }
  }
  return $best
}

# Cut each domain into strips of equal flop count from west to east, and
# order each strip.
set chains {}
foreach {domain count first} [list core $core_chains 0 ring $ring_chains $core_chains] {
  set sorted [lmap item [lsort -integer -index 0 [lmap inst [dict get $flops $domain] {list [[$inst getBBox] xMin] $inst}]] {lindex $item 1}]
  set size [llength $sorted]
  for {set strip 0} {$strip < $count} {incr strip} {
    set index [expr {$first + $strip}]
    set group [lrange $sorted [expr {$strip * $size / $count}] [expr {($strip + 1) * $size / $count - 1}]]
    set order [serpentine $group [port_position scan_in\[$index\]] [port_position scan_out\[$index\]]]

    # Move a synchronizer's second stage off the end of the chain, so that
    # scan_out never carries a synchronizer output straight to a port.
    set tail [llength $order]
    while {[incr tail -1] >= 0 && [lindex $order $tail] in $second_stages} {}
    if {$tail < 0} {
      utl::error FLW 22 "chain $index holds only synchronizer second stages"
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
    lappend chains [list $index $domain $order]
  }
}

# Return the net on a flop's QN, creating one for an unused output.
proc output_net {inst name} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$iterm getNet]
}

# Place a port buffer beside its pin, clamped into the core. Detailed
# placement legalizes it later.
proc place_beside {inst port} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  lassign [port_position $port] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Stitch every chain: scan_in through a new port buffer to the first SI,
# each QN to the next SI, and the last QN to the scan_out port buffer in
# place of its tie.
set port_buffer [[ord::get_db] findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]
set ties_removed 0
set report {}
foreach chain $chains {
  lassign $chain index domain order
  set input_port scan_in\[$index\]
  set output_port scan_out\[$index\]

  set buffer [odb::dbInst_create $block $port_buffer scan_in${index}_buffer]
  place_beside $buffer $input_port
  [$buffer findITerm A] connect [[$block findBTerm $input_port] getNet]
  set net [odb::dbNet_create $block scan_in${index}_buffered]
  [$buffer findITerm Y] connect $net
  set previous [position [$buffer findITerm Y]]
  set wire [distance [port_position $input_port] [position [$buffer findITerm A]]]

  set link 0
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set wire [expr {$wire + [distance $previous [position $scan_input]]}]
    set net [output_net $inst scan${index}_link[incr link]]
    set previous [position [$inst findITerm QN]]
  }

  # Drive the port buffer from the last flop in place of its tie.
  set driver [[[$block findBTerm $output_port] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![buffer_master [[$driver getInst] getMaster]]} {
    utl::error FLW 24 "$output_port has no port buffer"
  }
  set buffer [$driver getInst]
  set buffer_input [$buffer findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $net
  set wire [expr {$wire + [distance $previous [position $buffer_input]] + [distance [position $driver] [port_position $output_port]]}]

  # Remove the tie once nothing else reads it.
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match {TIE*} [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
      incr ties_removed
    }
  }
  lappend report [list $index $domain [llength $order] [expr {double($wire) / $dbu}] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
puts "scan_stitch: [llength $chains] chains stitched, $ties_removed scan_out ties removed"

# Walk each chain from its scan_in port and count the flops, to prove the
# connections just made.
foreach chain $chains {
  lassign $chain index domain order
  set buffer [[lindex [[[$block findBTerm scan_in\[$index\]] getNet] getITerms] 0] getInst]
  set net [[$buffer findITerm Y] getNet]
  set walked 0
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} break
    incr walked
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  set output_net [[$block findBTerm scan_out\[$index\]] getNet]
  set buffer [[$output_net getFirstOutput] getInst]
  if {$walked != [llength $order] || [[$buffer findITerm A] getNet] ne $net} {
    utl::error FLW 23 "chain $index walks $walked flops and does not reach scan_out\[$index\], against [llength $order] stitched"
  }
}

# Repair the long wires between the scan pins and the far strips, and
# connect the new cells to the grid. The scan enable is released as in
# global placement, so that its net stays buffered.
unset_case_analysis [get_ports scan_enable]
estimate_parasitics -placement
repair_design
global_connect

# Report the chains for the scan shift simulation.
set stream [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $stream "# written by flow/scan_stitch.tcl"
puts $stream [format "%-6s %-7s %6s %10s  %s" chain domain flops wire_um "first and last flop"]
set total_wire 0
foreach row $report {
  lassign $row index domain length wire first last
  set total_wire [expr {$total_wire + $wire}]
  puts $stream [format "%-6d %-7s %6d %10.1f  %s %s" $index $domain $length $wire $first $last]
  puts [format "scan_stitch: chain %2d %-4s %5d flops %8.1f um" $index $domain $length $wire]
}
close $stream
puts [format "scan_stitch: %.1f um of stitch wire estimated from pin to pin" $total_wire]

report_design_area
write_db $::env(RESULTS_DIR)/3_3_scan_stitch.odb
