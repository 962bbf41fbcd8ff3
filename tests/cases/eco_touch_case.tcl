# ECO touch count case

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set moves $::env(CASE_MOVED)

# collect the standard cells that may change
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  lappend cells $inst
}
puts "touch_case: [llength $cells] placed standard cells"

# Find a master with this function and flavour but another drive, or
# with this drive but another flavour, among the loaded libraries.
proc sibling {name want} {
  if {![regexp {^(.+?)(x[0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $name -> function drive flavour]} {
    return ""
  }
  foreach lib [$::db getLibs] {
    foreach master [$lib getMasters] {
      set other [$master getName]
      if {$other eq $name} continue
      if {![regexp {^(.+?)(x[0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $other -> other_function other_drive other_flavour]} continue
      if {$other_function ne $function} continue
      if {$want eq "drive" && $other_flavour eq $flavour && $other_drive ne $drive} {
        return $master
      }
      if {$want eq "flavour" && $other_flavour ne $flavour && $other_drive eq $drive} {
        return $master
      }
    }
  }
  return ""
}

# move cells spread over the list by one site
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set step [expr {max(1, [llength $cells] / $moves)}]
set moved 0
set changed {}
for {set i 0} {$i < [llength $cells] && $moved < $moves} {incr i $step} {
  set inst [lindex $cells $i]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site_width}] $y
  dict set changed [$inst getName] 1
  incr moved
}
puts "touch_case: moved $moved"

# resize one cell, swap the flavour of another and remove a third
set resized ""
set swapped ""
set removed ""
foreach inst $cells {
  set name [$inst getName]
  if {[dict exists $changed $name]} continue
  if {$resized eq ""} {
    set master [sibling [[$inst getMaster] getName] drive]
    if {$master ne ""} {
      $inst swapMaster $master
      set resized $name
      dict set changed $name 1
      continue
    }
  }
  if {$swapped eq ""} {
    set master [sibling [[$inst getMaster] getName] flavour]
    if {$master ne ""} {
      $inst swapMaster $master
      set swapped $name
      dict set changed $name 1
      continue
    }
  }
  if {$removed eq ""} {
    set removed $name
    odb::dbInst_destroy $inst
    continue
  }
  break
}
if {$resized eq "" || $swapped eq "" || $removed eq ""} {
  puts "touch_case: no cell to resize, swap or remove"
  exit 1
}
puts "touch_case: resized $resized"
puts "touch_case: swapped $swapped"
puts "touch_case: removed $removed"

# add a buffer
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_touch_case_buffer]
lassign [[lindex $cells 0] getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
puts "touch_case: added eco_touch_case_buffer"

write_db $::env(CASE_OUTPUT)
