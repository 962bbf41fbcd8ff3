# Ouse-LSU ECO timing report

# check the inputs
foreach name {TIME_DB TIME_SDC TIME_SPEF TIME_CORNER TIME_LIBERTY_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "timing: FAIL $name is not set"
    exit 1
  }
}
foreach name {TIME_DB TIME_SDC TIME_SPEF TIME_LIBERTY_DIR} {
  if {![file exists $::env($name)]} {
    puts "timing: FAIL $name names $::env($name), which is missing"
    exit 1
  }
}
set corner $::env(TIME_CORNER)
if {$corner ni {slow fast}} {
  puts "timing: FAIL TIME_CORNER is '$corner', not slow or fast"
  exit 1
}
set label "[file rootname [file tail $::env(TIME_SDC)]] $corner"

# Load one corner alone, as sign-off does, so that no clock latency
# mixes the corners.
puts "timing: $label on $::env(TIME_DB)"
read_db $::env(TIME_DB)
if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
  read_lef -library $::env(ECO_SLVT_LEF)
}
# Read the clock gates' Liberty without the condition on their clock
# arcs (flow/clock_gate_liberty.sh), as sign-off does.
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libraries {
  if {[string match *_SEQ_* $lib]} {
    set lib $::env(TIME_LIBERTY_DIR)/[file tail $lib]
  }
  read_liberty $lib
}

# Read the parasitics before the constraints. The port budgets count
# from the register nearest the mean clock arrival, which the
# constraints pick as they are read.
puts "timing: reading $::env(TIME_SPEF)"
read_spef $::env(TIME_SPEF)
report_parasitic_annotation
set ::clock_tree_built 1
read_sdc $::env(TIME_SDC)
set_propagated_clock [all_clocks]

# Count the failing endpoints, and the distinct instances on the worst
# path to each, from the launching register or port through the
# capturing register. The clock network ahead of the startpoint is left
# out.
proc failing {delay} {
  set instances [dict create]
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set count 0
  foreach path_end $ends {
    if {[$path_end slack] >= 0} continue
    incr count
    set start [get_full_name [get_property $path_end startpoint]]
    foreach pin [[$path_end path] pins] {
      if {![sta::Pin_is_top_level_port $pin]} {
        dict set instances [get_full_name [$pin instance]] 1
      }
      if {[get_full_name $pin] eq $start} break
    }
  }
  return [list $count [dict size $instances]]
}

# report setup and hold
foreach {check delay} {setup max hold min} {
  set wns [expr {min(0.0, [sta::worst_slack_cmd $delay])}]
  set tns [sta::total_negative_slack_cmd $delay]
  lassign [failing $delay] endpoints instances
  puts [format "timing: %s %s WNS %.1f ps TNS %.1f ps, %d failing endpoints, %d instances on their paths" \
    $label $check [expr {$wns * 1e12}] [expr {$tns * 1e12}] $endpoints $instances]
}
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
