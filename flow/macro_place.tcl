# Ouse-LSU macro placement

read_db $::env(RESULTS_DIR)/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# find the banks, in name order
proc banks_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}
set data_banks [banks_of $block $::env(DATA_BANK_MASTER)]
set tag_banks [banks_of $block $::env(TAG_BANK_MASTER)]
if {[llength $data_banks] != 8 || [llength $tag_banks] != 2} {
  utl::error FLW 1 "expected 8 data banks and 2 tag banks, found [llength $data_banks] and [llength $tag_banks]"
}
set data_master [[lindex $data_banks 0] getMaster]
set data_width [expr {double([$data_master getWidth]) / $dbu}]
set data_height [expr {double([$data_master getHeight]) / $dbu}]
set tag_master [[lindex $tag_banks 0] getMaster]
set tag_width [expr {double([$tag_master getWidth]) / $dbu}]
set tag_height [expr {double([$tag_master getHeight]) / $dbu}]

# Every position below is computed on the M4 tracks, so the banks go
# exactly there.

# Place the data banks as four facing pairs along the south edge, flush
# with the east edge. The left bank of a pair is mirrored so that both
# pin edges face the channel between them.
set channel $::env(DATA_BANK_CHANNEL)
set pair_width [expr {2 * $data_width + $channel}]
set row_left [expr {$core_right - 4 * $pair_width}]
if {$row_left < $core_left} {
  utl::error FLW 2 [format "the data bank row needs %.2f um and the core is %.2f um wide" [expr {4 * $pair_width}] [expr {$core_right - $core_left}]]
}
set pair 0
foreach {left_bank right_bank} $data_banks {
  set x [expr {$row_left + $pair * $pair_width}]
  place_macro -macro_name [$left_bank getName] -location [list $x $core_bottom] -orientation MY -exact
  place_macro -macro_name [$right_bank getName] -location [list [expr {$x + $data_width + $channel}] $core_bottom] -orientation R0 -exact
  incr pair
}

# Place the tag banks back to back in the middle of the north edge, each
# with its pins towards the free area beside it.
set middle [expr {round(($core_left + $core_right) / 2.0 / 0.054) * 0.054}]
# Round the tag banks' height down to the M4 pitch, so that their pins
# stay on track. They then end at most one pitch below the north edge.
set m4_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set tag_bottom [expr {floor(($core_top - $tag_height) / $m4_pitch + 1e-6) * $m4_pitch}]
if {$tag_bottom - $data_height - $core_bottom < $::env(MIN_MACRO_GAP)} {
  utl::error FLW 3 [format "only %.2f um between the tag banks and the data bank row" [expr {$tag_bottom - $data_height - $core_bottom}]]
}
place_macro -macro_name [[lindex $tag_banks 0] getName] -location [list [expr {$middle - $tag_width}] $tag_bottom] -orientation R0 -exact
place_macro -macro_name [[lindex $tag_banks 1] getName] -location [list $middle $tag_bottom] -orientation MY -exact

# Block placement in every gap narrower than the minimum beside a macro,
# because rows there would get no taps.
set macros [concat $data_banks $tag_banks]
set gaps {}
foreach inst $macros {
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set right [$box xMax]
  set top [$box yMax]
  set west [expr {$left - [$core xMin]}]
  set east [expr {[$core xMax] - $right}]
  set south [expr {$bottom - [$core yMin]}]
  set north [expr {[$core yMax] - $top}]
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox yMin] < $top && [$obox yMax] > $bottom} {
      if {[$obox xMax] <= $left} { set west [expr {min($west, $left - [$obox xMax])}] }
      if {[$obox xMin] >= $right} { set east [expr {min($east, [$obox xMin] - $right)}] }
    }
    if {[$obox xMin] < $right && [$obox xMax] > $left} {
      if {[$obox yMax] <= $bottom} { set south [expr {min($south, $bottom - [$obox yMax])}] }
      if {[$obox yMin] >= $top} { set north [expr {min($north, [$obox yMin] - $top)}] }
    }
  }
  set limit [expr {round($::env(MIN_MACRO_GAP) * $dbu)}]
  if {$west > 0 && $west < $limit} { lappend gaps [list [expr {$left - $west}] $bottom $left $top] }
  if {$east > 0 && $east < $limit} { lappend gaps [list $right $bottom [expr {$right + $east}] $top] }
  if {$south > 0 && $south < $limit} { lappend gaps [list $left [expr {$bottom - $south}] $right $bottom] }
  if {$north > 0 && $north < $limit} { lappend gaps [list $left $top $right [expr {$top + $north}]] }
}
foreach gap [lsort -unique $gaps] {
  odb::dbBlockage_create $block {*}$gap
  puts "macro_place: placement blockage over a narrow gap at [format {%.3f %.3f %.3f %.3f} {*}[lmap value $gap {expr {double($value) / $dbu}}]] um"
}

# lock and report
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro_place: %-40s %-16s %s at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
puts "macro_place: [llength $gaps] narrow gaps blocked"

write_db $::env(RESULTS_DIR)/2_2_macros.odb
