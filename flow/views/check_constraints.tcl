# Ouse-LSU standalone constraints check

source [file join [file dirname [info script]] port_timing.tcl]
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_OUTPUT)
set check $::env(VIEWS_CHECK)
set path $views/lsu_func_$corner.sdc
set failures {}

# Refuse anything that the file takes from this machine.
set in [open $path]
set text [read $in]
close $in
foreach pattern {{^\s*source\M} {/opt/} {-reference_pin} {at_mean_arrival}} {
  if {[regexp -line -- $pattern $text]} {
    lappend failures "$path matches '$pattern'"
  }
}

# load the corner
foreach lib $::env(VIEWS_LIBRARIES_$corner) {
  read_liberty $lib
}
read_db $::env(VIEWS_INPUT)/6_final.odb
read_sdc $path
read_spef $views/lsu_$corner.spef
write_port_slacks $check/standalone_$corner.tsv

# compare each port's slacks with the project's constraints
set project [read_port_table $check/project_$corner.tsv]
set standalone [read_port_table $check/standalone_$corner.tsv]
set compared 0
set worst 0.0
dict for {port slacks} $project {
  if {![dict exists $standalone $port]} {
    lappend failures "$port has no slack under $path"
    continue
  }
  foreach side {setup hold} expected $slacks found [dict get $standalone $port] {
    if {$expected eq "none" || $found eq "none"} {
      if {$expected ne $found} {
        lappend failures "$port $side slack $found, against $expected under the project's constraints"
      }
      continue
    }
    set difference [expr {abs($found - $expected)}]
    set worst [expr {max($worst, $difference)}]
    # Allow for the four decimals that write_sdc keeps.
    if {$difference > 0.01} {
      lappend failures "$port $side slack $found ps, against $expected ps under the project's constraints"
    }
    incr compared
  }
}
if {[dict size $standalone] != [dict size $project]} {
  lappend failures "[dict size $standalone] ports under $path, against [dict size $project]"
}

# report
set report [list "constraints $corner: $compared port slacks compared, largest difference [format %.4f $worst] ps"]
if {[llength $failures]} {
  foreach line [lrange $failures 0 19] {
    puts "check_constraints: $line"
  }
  puts "check_constraints: FAIL at $corner, [llength $failures] differences"
  exit 1
}
set out [open $check/constraints_$corner.rpt w]
puts $out [join $report "\n"]
close $out
puts "check_constraints: PASS at $corner, [join $report]"
