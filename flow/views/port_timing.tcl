# Ouse-LSU port timing

# Read constraints without the commands named in skip.
proc read_sdc_without {path skip copy} {
  set in [open $path]
  set out [open $copy w]
  set command ""
  while {[gets $in line] >= 0} {
    append command $line "\n"
    if {![info complete $command] || [string match {*\\} $line]} continue
    if {[lindex [split [string trim $command]] 0] ni $skip} {
      puts -nonewline $out $command
    }
    set command ""
  }
  close $in
  close $out
  if {[string trim $command] ne ""} {
    error "$path ends inside a command"
  }
  read_sdc $copy
}

# Write each signal port's worst setup and hold slack. Read the slack
# property here, since a path search from a port whose budget counts from
# a reference pin does not end. It reads a port without a timed path as
# INF, or as some other number where the port is constant or unloaded.
proc write_port_slacks {path} {
  set out [open $path w]
  foreach port [get_ports *] {
    set row [list [get_full_name $port]]
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {$slack in {INF -INF}} {
        set slack none
      }
      lappend row $slack
    }
    lappend rows $row
  }
  foreach row [lsort -index 0 $rows] {
    puts $out [join $row "\t"]
  }
  close $out
  puts "port_timing: [llength $rows] port slacks in $path"
}

# Give the worst slack of the paths from an input or to an output, or
# "none" where no path is timed. Read the slack property, which is quick,
# and search the paths only where it reads zero, as it does for a
# constant or unloaded port against a budget of zero.
proc port_slack {port direction side} {
  set slack [get_property $port slack_$side]
  if {$slack in {INF -INF}} {
    return none
  }
  if {$slack != 0} {
    return $slack
  }
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side]
  }
  if {![llength $ends]} {
    return none
  }
  set worst [get_property [lindex $ends 0] slack]
  foreach end $ends {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

# Read a table of tab-separated rows, keyed by its first column.
proc read_port_table {path} {
  set table {}
  set in [open $path]
  while {[gets $in line] >= 0} {
    set fields [split $line "\t"]
    dict set table [lindex $fields 0] [lrange $fields 1 end]
  }
  close $in
  return $table
}

# Time each port on its own clock against a budget of zero, with no
# uncertainty and no path to another clock. Then an input's setup slack
# is the period less its setup time, its hold slack the negative of its
# hold time, and an output's slacks give its clock-to-output delays.
# Write one row for each port: name, clock, then setup and hold for an
# input, or the longest and shortest clock-to-output for an output.
proc measure_port_timing {clocks_path path} {
  set clocks [read_port_table $clocks_path]

  # Cut the paths between clocks with false paths, which outrank the
  # crossing bounds. unset_clock_groups -all fails in this OpenSTA.
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      if {$launch ne $capture} {
        set_false_path -from $launch -to $capture
      }
    }
  }
  set_clock_uncertainty 0 [all_clocks]

  # sort the ports by clock
  set inputs {}
  set outputs {}
  dict for {name fields} $clocks {
    lassign $fields direction clock
    dict lappend ${direction}s $clock $name
  }

  # time the inputs, with the outputs free
  dict for {clock names} $outputs {
    unset_output_delay -clock [get_clocks $clock] [get_ports $names]
  }
  dict for {clock names} $inputs {
    unset_input_delay -clock [get_clocks $clock] [get_ports $names]
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $names]
  }
  set rows {}
  dict for {clock names} $inputs {
    set period [get_property [get_clocks $clock] period]
    foreach name $names {
      set port [get_ports $name]
      set setup [port_slack $port input max]
      set hold [port_slack $port input min]
      if {$setup ne "none"} {
        set setup [format %.2f [expr {$period - $setup}]]
      }
      if {$hold ne "none"} {
        set hold [format %.2f [expr {-$hold}]]
      }
      lappend rows [list $name $clock $setup $hold]
    }
  }

  # time the outputs, with the inputs free
  dict for {clock names} $inputs {
    unset_input_delay -clock [get_clocks $clock] [get_ports $names]
  }
  dict for {clock names} $outputs {
    set_output_delay 0 -clock [get_clocks $clock] [get_ports $names]
  }
  dict for {clock names} $outputs {
    set period [get_property [get_clocks $clock] period]
    foreach name $names {
      set port [get_ports $name]
      set longest [port_slack $port output max]
      set shortest [port_slack $port output min]
      if {$longest ne "none"} {
        set longest [format %.2f [expr {$period - $longest}]]
      }
      if {$shortest ne "none"} {
        set shortest [format %.2f $shortest]
      }
      lappend rows [list $name $clock $longest $shortest]
    }
  }

  set out [open $path w]
  foreach row [lsort -index 0 $rows] {
    puts $out [join $row "\t"]
  }
  close $out
  puts "port_timing: timing of [llength $rows] ports in $path"
}
