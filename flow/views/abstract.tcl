# Ouse-LSU abstract and parasitics

set views $::env(VIEWS_OUTPUT)
set check $::env(VIEWS_CHECK)
set corners $::env(VIEWS_CORNERS)

# Read one corner's cells, which give the units for the platform's RC.
foreach lib $::env(VIEWS_LIBRARIES_[lindex $corners 0]) {
  read_liberty $lib
}
read_db $::env(VIEWS_INPUT)/6_final.odb
set block [ord::get_db_block]

# Write the abstract ahead of extraction, which drops the router's patches.
write_abstract_lef $views/lsu.lef
puts "abstract: wrote $views/lsu.lef"

# list the die and pins for the read-back check
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set out [open $check/pins.tsv w]
puts $out [format "die\t%.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [format "%s\t%s\t%s\t%s %.3f %.3f %.3f %.3f" [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
        [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
close $out

# extract
source $::env(SET_RC_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The kit has one set of extraction rules, so every corner gets the same
# parasitics under its own name.
write_spef $views/lsu_[lindex $corners 0].spef
foreach corner [lrange $corners 1 end] {
  file copy -force $views/lsu_[lindex $corners 0].spef $views/lsu_$corner.spef
}
puts "abstract: wrote the parasitics for $corners"
