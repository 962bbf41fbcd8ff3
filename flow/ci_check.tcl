# Ouse-LSU placed design checks for CI

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "ci_check: FAIL $message"
}

# Wrap the object queries so that a constraint that matches nothing
# fails, and record the exceptions to look for their paths later.
set exceptions {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query sdc_$query
  proc $query {args} [format {
    set found [uplevel 1 [linsert $args 0 sdc_%1$s]]
    if {![llength $found]} {
      fail "%1$s $args matches nothing"
    }
    return $found
  } $query]
}
foreach exception {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename $exception sdc_$exception
  proc $exception {args} [format {
    global exceptions
    lappend exceptions [list %1$s $args]
    uplevel 1 [linsert $args 0 sdc_%1$s]
  } $exception]
}

# Read the mode's constraints, named by CHECK_SDC.
set mode [file rootname [file tail $::env(CHECK_SDC)]]
read_sdc $::env(CHECK_SDC)
puts "ci_check: $mode read, [llength $exceptions] exceptions"
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename $command {}
  rename sdc_$command $command
}

# Look for a path under every exception, counting paths that the
# exception itself leaves untimed.
foreach exception $exceptions {
  lassign $exception command arguments
  set through {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-from -to -through}} {
      lappend through $word [lindex $arguments [incr index]]
    }
  }
  if {![llength [find_timing_paths {*}$through -path_delay min_max -unconstrained]]} {
    fail "$mode: $command $arguments covers no path"
  }
}

# Every endpoint must be timed, by a clock or by a set_max_delay, in the
# functional mode. In shift mode OpenSTA passes no edge through a clock
# gate whose test enable is held at 1, so the gated registers are left to
# sign-off there.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_report [sta::redirect_string_end]
set unconstrained 0
foreach line [split $setup_report "\n"] {
  set pin [string trim $line]
  if {$line eq $pin || $pin eq ""} continue
  set endpoint [expr {[string first / $pin] < 0 ? [get_ports $pin] : [get_pins $pin]}]
  if {![llength [find_timing_paths -to $endpoint -path_delay max]]} {
    incr unconstrained
    if {$unconstrained <= 20} {
      puts "ci_check: $mode: $pin is not timed"
    }
  }
}
puts "ci_check: $mode has $unconstrained unconstrained endpoints"
if {$mode eq "lsu_func" && $unconstrained > 0} {
  fail "$mode: $unconstrained unconstrained endpoints"
}

# Every macro must be placed and fixed, inside the core, clear of the
# others, with its pins on the routing tracks.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set m4_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name reaches outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin_box [$iterm getBBox]
    set middle [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[lsearch -exact -integer $m4_grid $middle] < 0} {
      fail "macro $name pin [[$iterm getMTerm] getName] is off the M4 tracks"
      break
    }
  }
}
puts "ci_check: [llength $macros] macros checked"

# Every supply pin must be on its net, and each net must reach its pins.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  fail "$open_supplies supply pins are on no net"
}
# Cells are not legal yet, so check_power_grid judges the grid alone.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid: $message"
  }
}

if {$failures > 0} {
  utl::error FLW 6 "$failures placed design checks failed"
}
puts "ci_check: every check passed"
