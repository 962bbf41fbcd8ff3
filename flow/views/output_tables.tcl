# Ouse-LSU model output tables

# Source this from model.tcl after the nominal port timing, which leaves
# each output at a zero budget against its own clock, the inputs free and
# the derates off.
set stock $check/stock_model_$corner.lib
set model $views/lsu_$corner.lib

# External loads in fF, the constraints' 10 fF among them
set loads {0 2.5 5 10 20 40 80}

# list the clock-to-output arcs of the stock model
set arcs {}
set in [open $stock]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set direction ""
    set capacitance ""
  }
  if {[regexp {^\s*timing\(\)} $line]} {
    set related ""
  }
  regexp {^\s*direction : (\w+);} $line -> direction
  regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance
  regexp {^\s*related_pin : "([^"]+)";} $line -> related
  if {[regexp {^\s*timing_type : (\w+);} $line -> type] && $direction eq "output"} {
    if {$type ne "rising_edge"} {
      error "output_tables: $pin has a $type arc, which the flat timing here does not measure"
    }
    if {[dict exists $arcs $pin] || $capacitance eq "" || $related eq ""} {
      error "output_tables: $pin has more than one clock-to-output arc, or no capacitance or clock"
    }
    dict set arcs $pin [list $capacitance $related]
  }
}
close $in
puts "output_tables: [dict size $arcs] clock-to-output arcs in $stock"

# find each arc's clock period
set clocks [read_port_table $check/clocks_$corner.tsv]
set periods {}
dict for {pin fields} $arcs {
  set clock [get_clocks [lindex [dict get $clocks $pin] 1]]
  set source [get_full_name [get_property $clock sources]]
  if {$source ne [lindex $fields 1]} {
    error "output_tables: $pin is timed against [get_full_name $clock] from $source, but its arc is related to [lindex $fields 1]"
  }
  dict set periods $pin [get_property $clock period]
}

# Copy the parasitics of the output nets into a file of their own. The
# timer keeps each net's parasitics reduced at the load of its first
# timing, so after a set_load the port reads stale until its net is read
# again, and this file takes seconds where the whole one takes a minute.
set outputs $check/outputs_$corner.spef
set in [open $views/lsu_$corner.spef]
set out [open $outputs w]
set inside 0
while {[gets $in line] >= 0} {
  if {!$inside} {
    if {[string match {[*]D_NET *} $line]} {
      set inside 1
      set keep 0
      set net $line
    } else {
      puts $out $line
    }
  } elseif {$line eq "*END"} {
    if {$keep} {
      puts $out $net\n$line
    }
    set inside 0
  } elseif {$keep || $inside == 1} {
    append net \n $line
    if {[string match {[*]P * O} $line]} {
      set keep 1
    } elseif {$line eq "*CAP"} {
      set inside 2
    }
  }
}
close $in
close $out
puts "output_tables: wrote the output nets' parasitics to $outputs"

# time each output flat at each load
set ports [get_ports [dict keys $arcs]]
set tables {}
foreach load $loads {
  set_load -pin_load $load $ports
  read_spef $outputs
  dict for {pin fields} $arcs {
    set port [get_ports $pin]
    set row {}
    foreach edge {rise fall} {
      set slack [get_property $port slack_max_$edge]
      set slew [get_property $port slew_max_$edge]
      if {$slack in {INF -INF}} {
        error "output_tables: $pin has no flat path that ends in a $edge"
      }
      lappend row [expr {[dict get $periods $pin] - $slack}] $slew
    }
    dict lappend tables $pin $row
  }
  puts "output_tables: timed [dict size $arcs] outputs into $load fF"
}

# Stop unless every delay and slew grows with the load, since a net whose
# parasitics were not read again keeps the timing of its first load.
dict for {pin rows} $tables {
  for {set column 1} {$column < [llength $loads]} {incr column} {
    foreach before [lindex $rows $column-1] after [lindex $rows $column] {
      if {$after <= $before} {
        error "output_tables: $pin reads no later or slower into [lindex $loads $column] fF than into [lindex $loads $column-1] fF"
      }
    }
  }
}

# Stop if the 10 fF column differs from the nominal port timing, which
# was read with the whole parasitics file. The tables read the output
# nets' parasitics as written back out, whose rounding moved
# ring_out_addr[3] by 0.011 ps at FF on the seventh route, so allow
# 0.05 ps.
set nominal [read_port_table $check/nominal_$corner.tsv]
set column [lsearch $loads 10]
dict for {pin rows} $tables {
  set rise [lindex $rows $column 0]
  set fall [lindex $rows $column 2]
  set expected [lindex [dict get $nominal $pin] 1]
  if {abs(max($rise, $fall) - $expected) > 0.05} {
    error "output_tables: $pin reads [format %.3f [expr {max($rise, $fall)}]] ps into 10 fF, against $expected ps in $check/nominal_$corner.tsv"
  }
}

# Write the model with the output tables replaced. OpenSTA looks a table
# up at the port's load plus the pin's own capacitance, so index each
# table at that capacitance plus the measured loads.
set in [open $stock]
set out [open $model w]
set replaced 0
set table ""
while {[gets $in line] >= 0} {
  if {[regexp {^(\s*comment\s*:\s*)"";} $line -> head]} {
    set line "$head\"Generated by flow/views/model.tcl: write_timing_model, with its output tables timed flat\";"
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set table ""
  }
  if {[regexp {^\s*(cell_rise|rise_transition|cell_fall|fall_transition)\(} $line -> table] && [dict exists $arcs $pin]} {
    set figure [lsearch {cell_rise rise_transition cell_fall fall_transition} $table]
    incr replaced
  }
  if {$table ne "" && [dict exists $arcs $pin]} {
    if {[regexp {^(\s*index_1\(")} $line -> head]} {
      set index {}
      foreach load $loads {
        lappend index [format %.5f [expr {[lindex [dict get $arcs $pin] 0] + $load}]]
      }
      set line "$head[join $index {,  }]\");"
    } elseif {[regexp {^(\s*values\(")} $line -> head]} {
      set values {}
      foreach row [dict get $tables $pin] {
        lappend values [format %.5f [lindex $row $figure]]
      }
      set line "$head[join $values ,]\");"
      set table ""
    }
  }
  puts $out $line
}
close $in
close $out
if {$replaced != 4 * [dict size $arcs]} {
  error "output_tables: replaced $replaced tables for [dict size $arcs] arcs, not four each"
}
puts "model: wrote $model with [dict size $arcs] output arcs timed flat at $loads fF"
