# Ring flop swapped into a core chain

# Swap the first flop of the ring chain with the first flop of a core
# chain, so that both chains mix the clock domains.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

proc first_flop {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
}

proc next_si {flop} {
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
}

# swap both ends of the two flops
set ring [first_flop 0]
set core [first_flop 1]
set ring_next [next_si $ring]
set core_next [next_si $core]
set ring_in [[$ring findITerm SI] getNet]
set core_in [[$core findITerm SI] getNet]
foreach {si net} [list [$ring findITerm SI] $core_in [$core findITerm SI] $ring_in \
                      $ring_next [[$core findITerm QN] getNet] $core_next [[$ring findITerm QN] getNet]] {
  $si disconnect
  $si connect $net
}
puts "scan_chains_mixed_domains: [$ring getName] and [$core getName] swapped"
write_db $::env(CASE_OUTPUT)
