# Ouse-LSU scan shift mode, 850 MHz

set scan_period 10000
set core_period 1176.5

# Scan shift clock, which reaches both trees through the clock muxes.
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Select the scan clock in both clock muxes, hold the synchronized resets
# inactive and open every clock gate, because the chains shift through
# every register.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_enable]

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
set scan_clock [at_mean_arrival scan_clk]

# every port but the shift clock and the resets
set timed_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {rst_n ring_rst_n}} {
    lappend timed_inputs $port
  }
}
set_input_delay {*}$scan_clock -max [expr {0.40 * $scan_period}] $timed_inputs
set_input_delay {*}$scan_clock -min 0 $timed_inputs
set_output_delay {*}$scan_clock -max [expr {0.40 * $scan_period}] [all_outputs]
set_output_delay {*}$scan_clock -min 0 [all_outputs]

# Bound the raw resets on their way into the reset synchronizers and
# drop their hold check, because they are asynchronous to the scan clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
