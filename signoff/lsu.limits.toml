# Ouse-LSU, level lsu: the specification's limits
kind = "block"
kit = "asap7"

# planned size about 50,000 cells; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# full-load power of each macro, for static IR drop
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 4.0 }

[timing]
max_delay_ns = 1.2195

# core clock, 820 MHz; setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.2195
uncertainty_ns = [0.008, 0.0366]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scheduler, store data and their ready outputs
[[timing.port]]
name = ["ld0_*", "ld1_*", "st_*", "sd_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 55]

# load results and store completion
[[timing.port]]
name = ["ldres0_*", "ldres1_*", "stres_*"]
modes = ["func"]
output_pct = [0, 55]

# reorder buffer, in the scheduler's pipeline
[[timing.port]]
name = ["rob_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 55]

[[timing.port]]
name = ["dtlb_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# register ring, against ring_clk
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port in shift mode, against scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# sustained conflict-free load stream and load-to-use, from the workload run
[[goal]]
figure = "bench_loads_per_cycle"
min = 1.99

[[goal]]
figure = "bench_load_to_use_cycles"
max = 6

# outline of the signed-off database, kept for later netlists, from 56% starting
# utilization at 1.3 to 1: die 245.538 x 190.080 um
[[goal]]
figure = "die_area_um2"
max = 46680
