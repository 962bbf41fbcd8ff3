include = "signoff/lsu.limits.toml"
design = "design.json"
patience = 4

# The flow's post-route repair reads this stage's parasitics from a
# run with stage = "5_2_route" (flow/flow.mk, POST_ROUTE_START).
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/lsu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/lsu/base/$stage.odb"
gds = "build/flow/results/asap7/lsu/base/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsu_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after global placement"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.stage1_reg"]
reason = "core reset, asserted asynchronously and released through two flops in clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_sync.stage1_reg"]
reason = "ring reset, asserted asynchronously and released through two flops in ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.control", "u_ring_node.snapshot_request", "u_event_counters.snapshot_ack"]
reason = "the three enables and the snapshot request toggle go from ring_clk to clk, and the acknowledge toggle back, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_event_counters.snapshot_sq_full", "u_event_counters.snapshot_blocked_fwd", "u_event_counters.snapshot_false_partial", "u_event_counters.snapshot_order_clears"]
reason = "the holding register changes only between a snapshot request and its acknowledge, and the ring side reads it once the synchronized acknowledge equals the request"

# outputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["dtlb_req0_store", "dtlb_req1_store", "dtlb_req2_store"]
reason = "each DTLB port serves one kind of access: ports 0 and 1 look up loads and port 2 stores, and the DTLB reads the flag for its permission check"

[[allow]]
what = "constant_output"
names = ["l2_req_kind[1]"]
reason = "the request kind is two bits wide for the L2's encoding, and the LSU sends only kinds 0 (GetS) and 1 (GetM)"

# Supply bumps on a 50 um lattice for each rail with 16 um pads, the
# ground lattice offset by half a pitch. Each bump feeds the M9 straps of
# its rail under its pad at three points, as written by flow/finish.tcl
# (6_bumps.toml).
[power]
sources.VDD = [
  ["M9", 28.160, 39.571], ["M9", 28.160, 44.905], ["M9", 28.160, 50.238], ["M9", 18.160, 39.571], ["M9", 18.160, 44.905], ["M9", 18.160, 50.238],
  ["M9", 28.160, 89.571], ["M9", 28.160, 94.905], ["M9", 28.160, 100.238], ["M9", 18.160, 89.571], ["M9", 18.160, 94.905], ["M9", 18.160, 100.238],
  ["M9", 28.160, 139.571], ["M9", 28.160, 144.905], ["M9", 28.160, 150.238], ["M9", 18.160, 139.571], ["M9", 18.160, 144.905], ["M9", 18.160, 150.238],
  ["M9", 78.160, 39.571], ["M9", 78.160, 44.905], ["M9", 78.160, 50.238], ["M9", 68.160, 39.571], ["M9", 68.160, 44.905], ["M9", 68.160, 50.238],
  ["M9", 78.160, 89.571], ["M9", 78.160, 94.905], ["M9", 78.160, 100.238], ["M9", 68.160, 89.571], ["M9", 68.160, 94.905], ["M9", 68.160, 100.238],
  ["M9", 78.160, 139.571], ["M9", 78.160, 144.905], ["M9", 78.160, 150.238], ["M9", 68.160, 139.571], ["M9", 68.160, 144.905], ["M9", 68.160, 150.238],
  ["M9", 128.160, 39.571], ["M9", 128.160, 44.905], ["M9", 128.160, 50.238], ["M9", 118.160, 39.571], ["M9", 118.160, 44.905], ["M9", 118.160, 50.238],
  ["M9", 128.160, 89.571], ["M9", 128.160, 94.905], ["M9", 128.160, 100.238], ["M9", 118.160, 89.571], ["M9", 118.160, 94.905], ["M9", 118.160, 100.238],
  ["M9", 128.160, 139.571], ["M9", 128.160, 144.905], ["M9", 128.160, 150.238], ["M9", 118.160, 139.571], ["M9", 118.160, 144.905], ["M9", 118.160, 150.238],
  ["M9", 178.160, 39.571], ["M9", 178.160, 44.905], ["M9", 178.160, 50.238], ["M9", 168.160, 39.571], ["M9", 168.160, 44.905], ["M9", 168.160, 50.238],
  ["M9", 178.160, 89.571], ["M9", 178.160, 94.905], ["M9", 178.160, 100.238], ["M9", 168.160, 89.571], ["M9", 168.160, 94.905], ["M9", 168.160, 100.238],
  ["M9", 178.160, 139.571], ["M9", 178.160, 144.905], ["M9", 178.160, 150.238], ["M9", 168.160, 139.571], ["M9", 168.160, 144.905], ["M9", 168.160, 150.238],
  ["M9", 228.160, 39.571], ["M9", 228.160, 44.905], ["M9", 228.160, 50.238], ["M9", 218.160, 39.571], ["M9", 218.160, 44.905], ["M9", 218.160, 50.238],
  ["M9", 228.160, 89.571], ["M9", 228.160, 94.905], ["M9", 228.160, 100.238], ["M9", 218.160, 89.571], ["M9", 218.160, 94.905], ["M9", 218.160, 100.238],
  ["M9", 228.160, 139.571], ["M9", 228.160, 144.905], ["M9", 228.160, 150.238], ["M9", 218.160, 139.571], ["M9", 218.160, 144.905], ["M9", 218.160, 150.238],
]
sources.VSS = [
  ["M9", 53.160, 14.571], ["M9", 53.160, 19.905], ["M9", 53.160, 25.238], ["M9", 43.160, 14.571], ["M9", 43.160, 19.905], ["M9", 43.160, 25.238],
  ["M9", 53.160, 64.571], ["M9", 53.160, 69.905], ["M9", 53.160, 75.238], ["M9", 43.160, 64.571], ["M9", 43.160, 69.905], ["M9", 43.160, 75.238],
  ["M9", 53.160, 114.571], ["M9", 53.160, 119.905], ["M9", 53.160, 125.238], ["M9", 43.160, 114.571], ["M9", 43.160, 119.905], ["M9", 43.160, 125.238],
  ["M9", 53.160, 164.571], ["M9", 53.160, 169.905], ["M9", 53.160, 175.238], ["M9", 43.160, 164.571], ["M9", 43.160, 169.905], ["M9", 43.160, 175.238],
  ["M9", 103.160, 14.571], ["M9", 103.160, 19.905], ["M9", 103.160, 25.238], ["M9", 93.160, 14.571], ["M9", 93.160, 19.905], ["M9", 93.160, 25.238],
  ["M9", 103.160, 64.571], ["M9", 103.160, 69.905], ["M9", 103.160, 75.238], ["M9", 93.160, 64.571], ["M9", 93.160, 69.905], ["M9", 93.160, 75.238],
  ["M9", 103.160, 114.571], ["M9", 103.160, 119.905], ["M9", 103.160, 125.238], ["M9", 93.160, 114.571], ["M9", 93.160, 119.905], ["M9", 93.160, 125.238],
  ["M9", 103.160, 164.571], ["M9", 103.160, 169.905], ["M9", 103.160, 175.238], ["M9", 93.160, 164.571], ["M9", 93.160, 169.905], ["M9", 93.160, 175.238],
  ["M9", 153.160, 14.571], ["M9", 153.160, 19.905], ["M9", 153.160, 25.238], ["M9", 143.160, 14.571], ["M9", 143.160, 19.905], ["M9", 143.160, 25.238],
  ["M9", 153.160, 64.571], ["M9", 153.160, 69.905], ["M9", 153.160, 75.238], ["M9", 143.160, 64.571], ["M9", 143.160, 69.905], ["M9", 143.160, 75.238],
  ["M9", 153.160, 114.571], ["M9", 153.160, 119.905], ["M9", 153.160, 125.238], ["M9", 143.160, 114.571], ["M9", 143.160, 119.905], ["M9", 143.160, 125.238],
  ["M9", 153.160, 164.571], ["M9", 153.160, 169.905], ["M9", 153.160, 175.238], ["M9", 143.160, 164.571], ["M9", 143.160, 169.905], ["M9", 143.160, 175.238],
  ["M9", 203.160, 14.571], ["M9", 203.160, 19.905], ["M9", 203.160, 25.238], ["M9", 193.160, 14.571], ["M9", 193.160, 19.905], ["M9", 193.160, 25.238],
  ["M9", 203.160, 64.571], ["M9", 203.160, 69.905], ["M9", 203.160, 75.238], ["M9", 193.160, 64.571], ["M9", 193.160, 69.905], ["M9", 193.160, 75.238],
  ["M9", 203.160, 114.571], ["M9", 203.160, 119.905], ["M9", 203.160, 125.238], ["M9", 193.160, 114.571], ["M9", 193.160, 119.905], ["M9", 193.160, 125.238],
  ["M9", 203.160, 164.571], ["M9", 203.160, 169.905], ["M9", 203.160, 175.238], ["M9", 193.160, 164.571], ["M9", 193.160, 169.905], ["M9", 193.160, 175.238],
]
