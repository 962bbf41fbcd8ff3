# SLVT share exactly at the limit

# Swap standard cells to their SLVT twins until exactly 35% of them are
# SLVT, which the check must still accept.
read_db $::env(CASE_INPUT)
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set block [ord::get_db_block]

# list the cells that count
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  lappend cells $inst
}

# swap the first cells that have a twin
set target [expr {int(0.35 * [llength $cells])}]
set swapped 0
foreach inst $cells {
  if {$swapped == $target} break
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "vt_share_at_limit: $swapped of [llength $cells] cells swapped to SLVT"
write_db $::env(CASE_OUTPUT)
