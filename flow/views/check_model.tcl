# Ouse-LSU timing model check

source [file join [file dirname [info script]] port_timing.tcl]
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_OUTPUT)
set check $::env(VIEWS_CHECK)
set failures {}

# Allow 0.1 ps either way. The model's setup and hold come from the same
# flat timing, and its clock-to-output tables are timed flat at the
# constraints' 10 fF among their loads, so each figure differs only by its
# rounding to 0.01 ps. The stock tables, which leave out the output wires,
# read every output 0.4 to 8.7 ps short at SS.
set tolerance 0.1

# ports for the report, one or two on each interface
set sample {
  ld0_base[17] sd_data[64] dtlb_rsp0_ppn[20] l2_fill_data[100] rob_flush_valid ring_in_data[5] scan_in[3]
  ldres0_data[64] ld0_ready dtlb_req1_vpn[30] l2_req_addr[10] rob_violation_valid ring_out_data[5] scan_out[3]
}

# link the model under a top of its own
read_lef $::env(VIEWS_TECH_LEF)
read_lef $views/lsu.lef
read_liberty $views/lsu_$corner.lib
read_verilog $check/lsu_wrapper.v
link_design lsu_wrapper

# Leave out the derates and the driving cells as for the model, and the
# design's name, which the wrapper replaces.
read_sdc_without $views/lsu_func_$corner.sdc {current_design set_driving_cell set_timing_derate} \
  $check/wrapper_$corner.sdc
measure_port_timing $check/clocks_$corner.tsv $check/model_$corner.tsv

# Compare each port with the flat timing without derates, which
# write_timing_model leaves out. The model holds one clock-to-output arc,
# from the longest path, so its shortest clock-to-output is only recorded.
set clocks [read_port_table $check/clocks_$corner.tsv]
set flat [read_port_table $check/flat_$corner.tsv]
set nominal [read_port_table $check/nominal_$corner.tsv]
set model [read_port_table $check/model_$corner.tsv]
set compared 0
set worst {}
set rows {}
dict for {port fields} $nominal {
  if {![dict exists $model $port] || ![dict exists $flat $port]} {
    lappend failures "$port has no timing on the model or none flat"
    continue
  }
  if {[lindex [dict get $clocks $port] 0] eq "input"} {
    set figures {setup hold}
  } else {
    set figures {longest shortest}
  }
  foreach figure $figures expected [lrange $fields 1 2] found [lrange [dict get $model $port] 1 2] \
      derated [lrange [dict get $flat $port] 1 2] {
    if {$port in $sample} {
      set to_nominal ""
      set to_derated ""
      if {$found ne "none" && $expected ne "none"} {
        set to_nominal [format %+.2f [expr {$found - $expected}]]
        set to_derated [format %+.2f [expr {$found - $derated}]]
      }
      lappend rows [list $port [lindex $fields 0] $figure $found $expected $derated $to_nominal $to_derated]
    }
    if {$expected eq "none" || $found eq "none"} {
      if {$expected ne $found} {
        lappend failures "$port $figure $found on the model, $expected flat"
      }
      continue
    }
    set difference [expr {$found - $expected}]
    if {![dict exists $worst $figure] || abs($difference) > abs([lindex [dict get $worst $figure] 1])} {
      dict set worst $figure [list $port $difference]
    }
    if {$figure ne "shortest" && abs($difference) > $tolerance} {
      lappend failures "$port $figure [format %.2f $found] ps on the model, [format %.2f $expected] ps flat"
    }
    incr compared
  }
}
if {[dict size $model] != [dict size $nominal]} {
  lappend failures "[dict size $model] ports timed on the model, [dict size $nominal] flat"
}
foreach port $sample {
  if {![dict exists $nominal $port]} {
    lappend failures "the sample port $port has no flat timing"
  }
}

# report
set report [list "model $corner: $compared figures of [dict size $nominal] ports compared"]
foreach figure {setup hold longest shortest} {
  if {[dict exists $worst $figure]} {
    lassign [dict get $worst $figure] port difference
    lappend report [format "  largest %s difference to the flat timing without derates %+.2f ps at %s" \
      $figure $difference $port]
  }
}
set format "  %-20s %-8s %-8s %9s %9s %9s %9s %9s"
lappend report [format $format port clock figure model flat OCV "to flat" "to OCV"]
foreach row $rows {
  lappend report [format $format {*}$row]
}
puts [join $report "\n"]
if {[llength $failures]} {
  foreach line [lrange $failures 0 19] {
    puts "check_model: $line"
  }
  puts "check_model: FAIL at $corner, [llength $failures] faults"
  exit 1
}
set out [open $check/model_$corner.rpt w]
puts $out [join $report "\n"]
close $out
puts "check_model: PASS at $corner"
