# Ouse-LSU scan flop replacement

read_db $::env(RESULTS_DIR)/2_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_enable] getNet]

# Replace every flop but the synchronizers' first stages by its scan
# twin. SI takes the D net until the chains are stitched, so the
# function is the same in both modes.
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
    if {[string match ICG* [$master getName]]} continue
    utl::error FLW 5 "$name is a [$master getName], which has no scan twin"
  }
  if {[string match $::env(SCAN_SKIP_PATTERN) $name]} {
    incr skipped
    continue
  }
  set twin [$db findMaster $::env(SCAN_FLOP_MASTER)x${drive}_$flavour]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  $inst rename ${name}_replaced
  set scan [odb::dbInst_create $block $twin $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm SI] connect $data
  [$scan findITerm SE] connect $scan_enable
  if {$output ne "NULL"} {
    [$scan findITerm QN] connect $output
  }
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan_replace: $swapped flops replaced, $skipped synchronizer first stages kept"

global_connect
write_db $::env(RESULTS_DIR)/3_1_scan.odb
