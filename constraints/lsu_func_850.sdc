# Ouse-LSU functional mode, 850 MHz

set core_period 1176.5
set ring_period 10000

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35.3 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Declare the core and ring clocks asynchronous. The paths stay timed
# so that the crossing bounds below apply.
set_clock_groups -asynchronous -allow_paths -group [get_clocks clk] -group [get_clocks ring_clk]

# Hold the clock muxes on the functional clocks and the clock gates on
# their enables, because functional mode never shifts.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10% because their Liberty views are typical only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# scheduler, store data and reorder buffer
set issue_inputs [get_ports -filter "direction == input" {ld0_* ld1_* st_* sd_* rob_*}]
set_input_delay {*}$core_clock -max [expr {0.50 * $core_period}] $issue_inputs
set_input_delay {*}$core_clock -min 0 $issue_inputs

# ready, result, completion and reorder buffer outputs
set result_outputs [get_ports -filter "direction == output" {ld0_* ld1_* st_* sd_* ldres* stres_* rob_*}]
set_output_delay {*}$core_clock -max [expr {0.55 * $core_period}] $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs

# DTLB
set_input_delay {*}$core_clock -max [expr {0.45 * $core_period}] [get_ports -filter "direction == input" dtlb_*]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" dtlb_*]
set_output_delay {*}$core_clock -max [expr {0.45 * $core_period}] [get_ports -filter "direction == output" dtlb_*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" dtlb_*]

# L2 channels
set_input_delay {*}$core_clock -max [expr {0.40 * $core_period}] [get_ports -filter "direction == input" l2_*]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" l2_*]
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] [get_ports -filter "direction == output" l2_*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" l2_*]

# register ring
set_input_delay {*}$ring_clock -max [expr {0.40 * $ring_period}] [get_ports -filter "direction == input" {ring_in_* ring_node_id*}]
set_input_delay {*}$ring_clock -min 0 [get_ports -filter "direction == input" {ring_in_* ring_node_id*}]
set_output_delay {*}$ring_clock -max [expr {0.40 * $ring_period}] [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# scan ports, idle in this mode
# Chain 15 holds the ring domain's flops, so its two ports are timed
# against ring_clk and the other chains' against clk.
set core_scan_in [get_ports {scan_mode scan_enable}]
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max [expr {0.40 * $core_period}] $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ring_clock -max [expr {0.40 * $ring_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock -max [expr {0.40 * $ring_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[15]}]

# Bound the raw resets on their way into the reset synchronizers and
# drop their hold check, because they are asynchronous to both clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Bound the crossings between the core and ring domains to one core
# period and drop their hold check. Control crosses through two-flop
# synchronizers, and the ring side reads the counter snapshot only once
# its acknowledge has come through one.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
