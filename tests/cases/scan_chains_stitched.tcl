# Sixteen chains stitched by clock domain

# Stitch every scan flop into sixteen chains that keep to one clock
# domain, as a stand-in for the stitched design that the check must
# accept. The fault cases start from this database.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Sort the flops into domains by tracing each clock port forward
# through buffers, clock muxes and clock gates.
proc clocked_from {port} {
  global block
  set flops {}
  set pending [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[$inst findITerm SI] ne "NULL"} {
        lappend flops $inst
      } elseif {![$master isSequential] && ![$master isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}
set core [clocked_from clk]
set ring [clocked_from ring_clk]
puts "scan_chains_stitched: [llength $core] core flops, [llength $ring] ring flops"

# Give the ring domain one chain and the core the other fifteen, each
# chain a band of rows from south to north.
proc by_row {flops} {
  lsort -integer -index 0 [lmap flop $flops {
    lassign [$flop getLocation] x y
    list [expr {$y * 100000 + $x}] $flop
  }]
}
set chains [list [lmap entry [by_row $ring] {lindex $entry 1}]]
set core [lmap entry [by_row $core] {lindex $entry 1}]
set size [expr {([llength $core] + 14) / 15}]
for {set first 0} {$first < [llength $core]} {incr first $size} {
  lappend chains [lrange $core $first [expr {$first + $size - 1}]]
}

# Connect each SI to the output of the flop before it, and the last
# flop to the chain's scan_out.
set index 0
foreach chain $chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_[$flop getId]"]
      $output connect $net
    }
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  foreach iterm [$old getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $old
  puts "scan_chains_stitched: chain $index holds [llength $chain] flops"
  incr index
}
write_db $::env(CASE_OUTPUT)
