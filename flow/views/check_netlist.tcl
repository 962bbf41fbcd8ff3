# Ouse-LSU netlist, abstract, model and parasitics check

set views $::env(VIEWS_OUTPUT)
set check $::env(VIEWS_CHECK)
set corners $::env(VIEWS_CORNERS)
set failures {}

# link the netlist
read_lef $::env(VIEWS_TECH_LEF)
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBRARIES_[lindex $corners 0]) {
  read_liberty $lib
}
read_verilog $views/lsu.v
link_design lsu
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [$bterm getIoType]
}
puts "check_netlist: [dict size $ports] ports in $views/lsu.v"

# read the abstract
read_lef $views/lsu.lef
set master [[ord::get_db] findMaster lsu]
if {$master eq "NULL"} {
  error "check_netlist: $views/lsu.lef gives no macro lsu"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# check the supply pins
foreach {name use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend failures "the abstract has no pin $name"
  } elseif {[$mterm getSigType] ne $use} {
    lappend failures "the abstract's pin $name is [$mterm getSigType], not $use"
  } else {
    set shapes 0
    foreach mpin [$mterm getMPins] {
      incr shapes [llength [$mpin getGeometry]]
    }
    puts "check_netlist: supply pin $name ($use) with $shapes shapes"
  }
}

# compare the abstract's pins with the database's
set expected {}
set in [open $check/pins.tsv]
while {[gets $in line] >= 0} {
  if {[string match "die\t*" $line]} {
    set die [lindex [split $line "\t"] 1]
  } else {
    lappend expected $line
  }
}
close $in
set found {}
set signals {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] eq "SIGNAL"} {
    dict set signals $name [$mterm getIoType]
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend found [format "%s\t%s\t%s\t%s %.3f %.3f %.3f %.3f" $name [$mterm getIoType] [$mterm getSigType] \
        [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
foreach line [lsort $expected] {
  if {$line ni $found} {
    lappend failures "the abstract lacks the pin shape: $line"
  }
}
foreach line [lsort $found] {
  if {$line ni $expected} {
    lappend failures "the abstract has a pin shape that the database lacks: $line"
  }
}
set size [format "%.3f %.3f" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
if {$size ne $die} {
  lappend failures "the abstract is $size um, the die $die um"
}
puts "check_netlist: [llength $found] pin shapes in the abstract, [llength $expected] in the database"

# Check the blockages on every routing layer up to the highest pin's.
set top_level 0
foreach line $expected {
  set layer [[ord::get_db_tech] findLayer [lindex [split [lindex [split $line "\t"] 3]] 0]]
  set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
}
set blocked {}
foreach box [$master getObstructions] {
  dict incr blocked [[$box getTechLayer] getName]
}
foreach layer [[ord::get_db_tech] getLayers] {
  set level [$layer getRoutingLevel]
  if {$level > 0 && $level <= $top_level && ![dict exists $blocked [$layer getName]]} {
    lappend failures "the abstract has no blockage on [$layer getName]"
  }
}
puts "check_netlist: blockages on [lsort -dictionary [dict keys $blocked]]"

# compare the abstract's signal pins with the netlist's ports
dict for {name direction} $ports {
  if {![dict exists $signals $name]} {
    lappend failures "the abstract has no pin for the port $name"
  } elseif {[dict get $signals $name] ne $direction} {
    lappend failures "the abstract's pin $name is [dict get $signals $name], the port $direction"
  }
}
if {[dict size $signals] != [dict size $ports]} {
  lappend failures "the abstract has [dict size $signals] signal pins, the netlist [dict size $ports] ports"
}

# compare each model's pins with the netlist's ports
foreach corner $corners {
  read_liberty $views/lsu_$corner.lib
  set library [sta::find_liberty lsu_$corner]
  if {$library eq "NULL"} {
    lappend failures "$views/lsu_$corner.lib gives no library lsu_$corner"
    continue
  }
  set cell [$library find_liberty_cell lsu]
  if {$cell eq "NULL"} {
    lappend failures "$views/lsu_$corner.lib gives no cell lsu"
    continue
  }
  set pins {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend pins [[$members next] name]
      }
      $members finish
    } else {
      lappend pins [$port name]
    }
  }
  $iterator finish
  dict for {name direction} $ports {
    set port [$cell find_liberty_port $name]
    if {$port eq "NULL"} {
      lappend failures "lsu_$corner.lib has no pin $name"
    } elseif {[string toupper [sta::liberty_port_direction $port]] ne $direction} {
      lappend failures "lsu_$corner.lib gives $name as [sta::liberty_port_direction $port], the netlist as $direction"
    }
  }

  # write_timing_model gives the supply ports as plain pins
  foreach name $pins {
    if {![dict exists $ports $name] && $name ni {VDD VSS}} {
      lappend failures "lsu_$corner.lib has a pin $name that the netlist lacks"
    }
  }
  set bits [llength $pins]
  puts "check_netlist: lsu_$corner.lib has $bits pins"
}

# Read each corner's parasitics onto the netlist. Every net that joins
# a driver to a load must be annotated. The drivers that the report
# lists are pins without a net, such as the tree's dummy loads and unread
# SRAM outputs.
set annotated {}
foreach corner $corners {
  read_spef $views/lsu_$corner.spef
  sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $text -> \
         missing missing_list partial partial_list]} {
    lappend failures "report_parasitic_annotation gave no counts for lsu_$corner.spef: [string range $text 0 200]"
    continue
  }
  set pins [split [string trim $missing_list] "\n"]
  if {[llength $pins] != $missing || [llength [split [string trim $partial_list] "\n"]] != $partial} {
    lappend failures "report_parasitic_annotation listed other than it counted for lsu_$corner.spef"
  }
  set loaded 0
  foreach name $pins {
    set pin [sta::find_pin [string trim $name]]
    if {$pin eq "NULL"} {
      lappend failures "lsu_$corner.spef leaves [string trim $name] unannotated, which the netlist lacks"
      continue
    }
    set net [$pin net]
    if {$net eq "NULL"} continue
    set count 0
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      $iterator next
      incr count
    }
    $iterator finish
    if {$count > 1} {
      lappend failures "lsu_$corner.spef leaves the loaded net of [string trim $name] unannotated"
      incr loaded
    }
  }
  if {$partial > 0} {
    lappend failures "lsu_$corner.spef annotates $partial drivers in part"
  }
  set summary "$corner: $loaded loaded nets unannotated, $partial in part, [expr {$missing - $loaded}] drivers without a load"
  lappend annotated $summary
  puts "check_netlist: $summary"
}

# report
if {[llength $failures]} {
  foreach line [lrange $failures 0 19] {
    puts "check_netlist: $line"
  }
  puts "check_netlist: FAIL, [llength $failures] faults"
  exit 1
}

# write a top that holds the model, for the timing check
set buses {}
set wires {}
dict for {name direction} $ports {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
    dict set wires $bus $direction
  } else {
    dict set wires $name $direction
  }
}
set out [open $check/lsu_wrapper.v w]
puts $out "// Top for the read-back of the lsu timing model"
puts $out "// Generated by flow/views/check_netlist.tcl from the lsu netlist."
puts $out "module lsu_wrapper ([join [lsort [dict keys $wires]] {, }]);"
foreach name [lsort [dict keys $wires]] {
  set range ""
  if {[dict exists $buses $name]} {
    set bits [lsort -integer [dict get $buses $name]]
    if {[lindex $bits end] - [lindex $bits 0] + 1 != [llength $bits]} {
      error "check_netlist: bus $name has gaps"
    }
    set range "\[[lindex $bits end]:[lindex $bits 0]\] "
  }
  puts $out "  [string tolower [dict get $wires $name]] $range$name;"
}
set connections {}
foreach name [lsort [dict keys $wires]] {
  lappend connections ".$name\($name\)"
}
puts $out "  lsu u_lsu ([join $connections {, }]);"
puts $out "endmodule"
close $out

set out [open $check/netlist.rpt w]
puts $out "netlist: [dict size $ports] ports, every one in the abstract and in [join $corners {, }] models"
puts $out "abstract: [llength $found] pin shapes as in the database, VDD and VSS present, size $die um"
puts $out "parasitics: [join $annotated {; }]"
close $out
puts "check_netlist: PASS"
