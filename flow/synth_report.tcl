# Ouse-LSU synthesis counts by module

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design -hier $::env(DESIGN_NAME)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# count a module with everything under it
proc count_module {module} {
  set cells 0
  set flops 0
  set area 0.0
  foreach inst [$module getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    if {[$master isSequential]} {
      incr flops
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  foreach child [$module getChildren] {
    lassign [count_module [$child getMaster]] child_cells child_flops child_area
    incr cells $child_cells
    incr flops $child_flops
    set area [expr {$area + $child_area}]
  }
  return [list $cells $flops $area]
}

# walk the instances two levels down
set report [open $::env(REPORTS_DIR)/synth_modules.txt w]
puts $report "# made by flow/synth_report.tcl"
set line [format "%-44s %-28s %8s %7s %10s" instance module cells flops area_um2]
puts $report $line
puts $line
set top [$block getTopModule]
set rows [list [list $::env(DESIGN_NAME) [$top getName] {*}[count_module $top]]]
foreach child [$top getChildren] {
  lappend rows [list [$child getName] [lindex [split [[$child getMaster] getName] {$}] 0] {*}[count_module [$child getMaster]]]
  foreach grandchild [[$child getMaster] getChildren] {
    set module [lindex [split [[$grandchild getMaster] getName] {$}] 0]
    if {$module in {lsu_clock_gate lsu_sync}} continue
    lappend rows [list "  [$child getName]/[$grandchild getName]" $module {*}[count_module [$grandchild getMaster]]]
  }
}
foreach row $rows {
  lassign $row name module cells flops area
  set line [format "%-44s %-28s %8d %7d %10.1f" $name $module $cells $flops [expr {$area / $dbu / $dbu}]]
  puts $report $line
  puts $line
}

# threshold voltage mix
set flavours [dict create L 0 R 0 SL 0]
set total 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
    incr total
  }
}
dict for {flavour count} $flavours {
  set line [format "%sVT cells %d (%.1f%%)" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
  puts $report $line
  puts $line
}
close $report
