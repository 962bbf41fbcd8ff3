# SLVT share one cell over the limit

# Swap one more cell of a design that sits at the limit.
read_db $::env(CASE_INPUT)
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} {
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      puts "vt_share_over_limit: [$inst getName] swapped to [$twin getName]"
      break
    }
  }
}
write_db $::env(CASE_OUTPUT)
