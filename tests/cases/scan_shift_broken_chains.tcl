# Two scan chains broken by a misrouted SI

# Chain 4 skips one flop, so it shifts one bit short. Chain 15, the ring
# chain, takes one SI from the flop's own D, so it shifts no pattern.
read_db $::env(CASE_INPUT)

# Walk a chain back from its scan_out port through the buffers, and
# return its flops in shift order.
proc chain_flops {index} {
  set net [[[ord::get_db_block] findBTerm scan_out\[$index\]] getNet]
  set flops {}
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match {BUF*} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    }
  }
  return [lreverse $flops]
}

# bypass the 400th flop of chain 4
set flops [chain_flops 4]
set skipped [lindex $flops 399]
set after [[lindex $flops 400] findITerm SI]
$after disconnect
$after connect [[[lindex $flops 398] findITerm QN] getNet]
puts "scan_case: broke chain 4, [$skipped getName] bypassed, [llength $flops] flops stitched"

# connect an SI of chain 15 to its own flop's D
set flops [chain_flops 15]
set flop [lindex $flops 20]
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$flop findITerm D] getNet]
puts "scan_case: broke chain 15, [$flop getName] shifts its D, [llength $flops] flops stitched"

write_verilog $::env(CASE_OUTPUT)
