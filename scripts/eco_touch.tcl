# Ouse-LSU ECO touch count

proc result {verdict message} {
  puts "eco_touch: $verdict $message"
}

# check the parameters
foreach name {TOUCH_START_DB TOUCH_FINAL_DB TOUCH_LIMIT_PCT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    result FAIL "$name is not set, so nothing can be counted"
    exit 1
  }
}
foreach name {TOUCH_START_DB TOUCH_FINAL_DB} {
  if {![file exists $::env($name)]} {
    result FAIL "database $::env($name) ($name) is missing"
    exit 1
  }
}
set limit $::env(TOUCH_LIMIT_PCT)
if {![string is double -strict $limit] || $limit < 0} {
  result FAIL "TOUCH_LIMIT_PCT is '$limit', not a share in percent"
  exit 1
}

# Split an ASAP7 master name into its function and its Vt flavour, so
# that NAND2xp5_ASAP7_75t_R gives NAND2 and R. The clock inverters and
# the delay buffers are taken as inverters and buffers. A master of any
# other form, such as an SRAM, is its own function with no flavour.
proc master_kind {name} {
  if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $name -> function flavour]} {
    return [list $name ""]
  }
  if {$function eq "CKINVDC"} {
    set function INV
  } elseif {[regexp {^HB[1-4]$} $function]} {
    set function BUF
  }
  return [list $function $flavour]
}

# Record every instance but fill and taps (masters of class CORE SPACER,
# which includes the decap cells, CORE WELLTAP and ENDCAP), as name to
# master, origin and orientation.
proc instances {block} {
  set table [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    lassign [$inst getOrigin] x y
    dict set table [$inst getName] [list [$master getName] $x $y [$inst getOrient]]
  }
  return $table
}

# read both databases
puts "eco_touch: reading the start database $::env(TOUCH_START_DB)"
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(TOUCH_START_DB)
set start_block [[$start_db getChip] getBlock]
set start [instances $start_block]
odb::dbDatabase_destroy $start_db

puts "eco_touch: reading the final database $::env(TOUCH_FINAL_DB)"
set final_db [odb::dbDatabase_create]
odb::read_db $final_db $::env(TOUCH_FINAL_DB)
set final_block [[$final_db getChip] getBlock]
set final [instances $final_block]
odb::dbDatabase_destroy $final_db

set start_count [dict size $start]
if {$start_count == 0} {
  result FAIL "the start database has no instances besides fill and taps"
  exit 1
}

# Sort each instance into one kind. A cell whose master changed counts
# once, under its master change, whether or not it also moved. One that
# keeps its name but gets a master of another function counts as
# replaced.
set counts [dict create added 0 removed 0 resized 0 swapped 0 replaced 0 moved 0]
set also_moved 0
set examples [dict create]
proc note {kind name} {
  global counts examples
  dict incr counts $kind
  if {![dict exists $examples $kind]} {
    dict set examples $kind $name
  }
}
dict for {name old} $start {
  if {![dict exists $final $name]} {
    note removed $name
    continue
  }
  lassign $old old_master old_x old_y old_orient
  lassign [dict get $final $name] new_master new_x new_y new_orient
  set moved [expr {$old_x != $new_x || $old_y != $new_y || $old_orient ne $new_orient}]
  if {$old_master eq $new_master} {
    if {$moved} {
      note moved $name
    }
    continue
  }
  lassign [master_kind $old_master] old_function old_flavour
  lassign [master_kind $new_master] new_function new_flavour
  if {$old_function ne $new_function} {
    note replaced $name
  } elseif {$old_flavour ne $new_flavour} {
    note swapped $name
  } else {
    note resized $name
  }
  incr also_moved $moved
}
dict for {name new} $final {
  if {![dict exists $start $name]} {
    note added $name
  }
}

# print the table
set touched 0
dict for {kind count} $counts {
  incr touched $count
}
set share [expr {100.0 * $touched / $start_count}]
puts "eco_touch: fill and tap cells are left out of every count"
puts [format "eco_touch: %-10s %8s  %s" kind instances "first instance"]
foreach kind {added removed resized swapped replaced moved} {
  set example [expr {[dict exists $examples $kind] ? [dict get $examples $kind] : "-"}]
  puts [format "eco_touch: %-10s %8d  %s" $kind [dict get $counts $kind] $example]
}
puts [format "eco_touch: %-10s %8d  of %d start instances, %.3f%%" touched $touched $start_count $share]
puts "eco_touch: $also_moved of the resized, swapped and replaced cells also moved"

set measured [format "%d of %d instances touched, %.3f%%" $touched $start_count $share]
if {$share > $limit} {
  result FAIL "$measured, above the limit of $limit%"
  exit 1
}
result PASS "$measured, the limit is $limit%"
