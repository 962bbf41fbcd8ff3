# Tag banks turned to face each other

# Turn the tag banks so that both pin edges face the middle, which puts
# all their pins into one channel.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAG_BANK_MASTER)} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
lassign [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}] left right
$left setPlacementStatus PLACED
$right setPlacementStatus PLACED
$left setOrient MY
$right setOrient R0
write_db $::env(CASE_OUTPUT)
