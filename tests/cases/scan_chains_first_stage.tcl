# Synchronizer first stage on a chain

# Replace the first stage of the core reset synchronizer by a scan flop
# and splice it into a core chain after that chain's first flop.
read_db $::env(CASE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

# find the chain's first flop and the SI after it
set net [[$block findBTerm "scan_in\[1\]"] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first [$iterm getInst]
  }
}
set chain_net [[$first findITerm QN] getNet]
foreach iterm [$chain_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set next $iterm
  }
}

# swap the first stage for a scan flop
set old [$block findInst {u_core_reset_sync/u_sync/stage1_reg$_DFF_P_}]
set name [$old getName]
regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$old getMaster] getName] -> drive flavour
set clock [[$old findITerm CLK] getNet]
set data [[$old findITerm D] getNet]
set output [[$old findITerm QN] getNet]
$old rename ${name}_replaced
set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$flavour] $name]
[$flop findITerm CLK] connect $clock
[$flop findITerm D] connect $data
[$flop findITerm QN] connect $output
[$flop findITerm SE] connect [[$first findITerm SE] getNet]
odb::dbInst_destroy $old

# splice it in
[$flop findITerm SI] connect $chain_net
$next disconnect
$next connect $output
puts "scan_chains_first_stage: $name follows [$first getName] on chain 1"
write_db $::env(CASE_OUTPUT)
