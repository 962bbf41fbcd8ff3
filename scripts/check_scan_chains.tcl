# Ouse-LSU scan chain check

set failures 0

proc result {verdict message} {
  global failures
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts "check_scan_chains: $verdict $message"
}

if {![file exists $::env(CHECK_DB)]} {
  result FAIL "database $::env(CHECK_DB) is missing, so the scan chains cannot be checked"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set chain_count 16

# functional clock port of each domain
set domains {clk core ring_clk ring}

proc inputs_of {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

proc outputs_of {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![$master isSequential] && [llength [inputs_of $inst]] == 1 && [llength [outputs_of $inst]] == 1}
}

# Trace a clock net back to the clock ports that feed it, through the
# buffers, the clock muxes and the CLK pin of each clock gate.
set clock_ports [dict create]
proc clock_ports_of {net} {
  global clock_ports
  if {[dict exists $clock_ports $net]} {
    return [dict get $clock_ports $net]
  }
  dict set clock_ports $net {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set sources [list [$inst findITerm CLK]]
    } elseif {[$master isSequential] || [$master isBlock]} {
      continue
    } else {
      set sources [inputs_of $inst]
    }
    foreach source $sources {
      if {[$source getNet] ne "NULL"} {
        lappend ports {*}[clock_ports_of [$source getNet]]
      }
    }
  }
  set ports [lsort -unique $ports]
  dict set clock_ports $net $ports
  return $ports
}

proc domain_of {flop} {
  global domains
  set clock [$flop findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return none
  }
  set net [$clock getNet]
  set found {}
  foreach port [clock_ports_of $net] {
    if {[dict exists $domains $port]} {
      lappend found [dict get $domains $port]
    }
  }
  expr {[llength $found] == 1 ? [lindex $found 0] : [llength $found] ? "mixed" : "none"}
}

# Collect what a chain net reaches through buffers and inverters: SI
# pins of flops and the scan_out ports. Other sinks are functional.
proc chain_sinks {net} {
  set sinks {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend sinks [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[is_buffer $inst]} {
        lappend pending [[lindex [outputs_of $inst] 0] getNet]
      }
    }
  }
  return $sinks
}

# Trace a net back through buffers to the port that drives it.
proc driving_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return ""
    }
    set net [[lindex [inputs_of [$driver getInst]] 0] getNet]
  }
  return ""
}

# list the flops
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend flops $inst
  }
}
puts "check_scan_chains: [llength $flops] flops"

# Give up at once if no scan_in port drives an SI pin, because the
# chains have not been stitched.
set stitched 0
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm ne "NULL" && [llength [chain_sinks [$bterm getNet]]]} {
    incr stitched
  }
}
if {$stitched == 0} {
  result FAIL "no scan_in port reaches an SI pin, so the design has no stitched chains to check"
  exit 1
}

# Follow each chain from scan_in through SI and the flop output to the
# next SI, and on to its own scan_out.
set chain_of [dict create]
set complete 0
set mixed 0
set skipped_on_chain {}
set lengths {}
set domain_chains [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    result FAIL "port scan_in\[$index\] is missing"
    continue
  }
  set net [$bterm getNet]
  set chain {}
  while {1} {
    set sinks [chain_sinks $net]
    set where [expr {$net eq "NULL" ? "an unconnected pin" : "net [$net getName]"}]
    if {[llength $sinks] == 0} {
      result FAIL "chain $index breaks after [llength $chain] flops at $where"
      break
    }
    if {[llength $sinks] > 1} {
      set names [lmap sink [lrange $sinks 0 3] {[lindex $sink 1] getName}]
      result FAIL "chain $index forks after [llength $chain] flops at $where into [join $names {, }]"
      break
    }
    lassign [lindex $sinks 0] kind sink
    if {$kind eq "port"} {
      if {[$sink getName] eq "scan_out\[$index\]"} {
        incr complete
      } else {
        result FAIL "chain $index ends at [$sink getName] after [llength $chain] flops"
      }
      break
    }
    if {[dict exists $chain_of $sink]} {
      result FAIL "chain $index runs into [$sink getName] of chain [dict get $chain_of $sink]"
      break
    }
    dict set chain_of $sink $index
    lappend chain $sink
    set net [[lindex [outputs_of $sink] 0] getNet]
  }

  # one domain per chain
  set counts [dict create]
  foreach flop $chain {
    dict lappend counts [domain_of $flop] [$flop getName]
    if {[string match $::env(SCAN_SKIP_PATTERN) [$flop getName]]} {
      lappend skipped_on_chain [$flop getName]
    }
  }
  set summary [lmap {domain names} $counts {format "%d %s" [llength $names] $domain}]
  puts "check_scan_chains: chain $index has [llength $chain] flops ([join $summary {, }])"
  lappend lengths [llength $chain]
  if {[dict size $counts] > 1 || [dict exists $counts mixed] || [dict exists $counts none]} {
    incr mixed
    set first [lmap {domain names} $counts {format "%s %s" $domain [lindex $names 0]}]
    result FAIL "chain $index does not keep to one clock domain: [join $first {, }]"
  } elseif {[dict size $counts] == 1} {
    dict incr domain_chains [lindex [dict keys $counts] 0]
  }
}
if {$complete == $chain_count} {
  result PASS "$chain_count chains run from scan_in\[i\] to scan_out\[i\] through SI pins"
} else {
  result FAIL "$complete of $chain_count chains run from scan_in\[i\] to scan_out\[i\]"
}
if {$mixed == 0} {
  set summary [lmap {domain number} $domain_chains {format "%d %s" $number $domain}]
  result PASS "no chain mixes the clock domains ([join $summary {, }] chains)"
}

# No synchronizer first stage on a chain, and every other flop on one.
if {[llength $skipped_on_chain]} {
  result FAIL "[llength $skipped_on_chain] synchronizer first stages are on a chain, first [lindex $skipped_on_chain 0]"
} else {
  result PASS "no flop named $::env(SCAN_SKIP_PATTERN) is on a chain"
}
set missing {}
set first_stages 0
foreach flop $flops {
  if {[dict exists $chain_of $flop]} continue
  if {[string match $::env(SCAN_SKIP_PATTERN) [$flop getName]]} {
    incr first_stages
  } else {
    lappend missing [$flop getName]
  }
}
set measured "[dict size $chain_of] flops on chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $first_stages synchronizer first stages off them"
if {[llength $missing]} {
  result FAIL "$measured, [llength $missing] other flops on no chain, first [lindex $missing 0]"
} else {
  result PASS $measured
}

# Every flop on a chain shifts under scan_enable.
set unshifted {}
dict for {flop index} $chain_of {
  set enable [$flop findITerm SE]
  if {$enable eq "NULL" || [driving_port [$enable getNet]] ne "scan_enable"} {
    lappend unshifted [$flop getName]
  }
}
if {[llength $unshifted]} {
  result FAIL "[llength $unshifted] flops on chains have SE away from scan_enable, first [lindex $unshifted 0]"
} else {
  result PASS "every flop on a chain has SE from scan_enable"
}

if {$failures} {
  exit 1
}
