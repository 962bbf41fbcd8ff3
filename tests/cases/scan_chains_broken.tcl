# Chain cut after its first flop

# Leave the SI of the second flop of chain 3 unconnected.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[3\]"] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first [$iterm getInst]
  }
}
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    puts "scan_chains_broken: SI of [[$iterm getInst] getName] left open"
    break
  }
}
write_db $::env(CASE_OUTPUT)
