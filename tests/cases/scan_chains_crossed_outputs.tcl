# Last two chains crossed at their outputs

# Swap the nets of scan_out[14] and scan_out[15].
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set port14 [$block findBTerm "scan_out\[14\]"]
set port15 [$block findBTerm "scan_out\[15\]"]
set net14 [$port14 getNet]
set net15 [$port15 getNet]
$port14 disconnect
$port15 disconnect
$port14 connect $net15
$port15 connect $net14
puts "scan_chains_crossed_outputs: scan_out\[14\] and scan_out\[15\] swapped"
write_db $::env(CASE_OUTPUT)
