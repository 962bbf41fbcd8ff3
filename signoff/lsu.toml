include = "signoff/lsu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/lsu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/lsu/base/6_final.odb"
gds = "build/flow/results/asap7/lsu/base/6_final.gds"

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
  ["M9", 28.160, 40.786], ["M9", 28.160, 46.120], ["M9", 28.160, 51.453], ["M9", 18.160, 40.786], ["M9", 18.160, 46.120], ["M9", 18.160, 51.453],
  ["M9", 28.160, 90.786], ["M9", 28.160, 96.120], ["M9", 28.160, 101.453], ["M9", 18.160, 90.786], ["M9", 18.160, 96.120], ["M9", 18.160, 101.453],
  ["M9", 28.160, 140.786], ["M9", 28.160, 146.120], ["M9", 28.160, 151.453], ["M9", 18.160, 140.786], ["M9", 18.160, 146.120], ["M9", 18.160, 151.453],
  ["M9", 78.160, 40.786], ["M9", 78.160, 46.120], ["M9", 78.160, 51.453], ["M9", 68.160, 40.786], ["M9", 68.160, 46.120], ["M9", 68.160, 51.453],
  ["M9", 78.160, 90.786], ["M9", 78.160, 96.120], ["M9", 78.160, 101.453], ["M9", 68.160, 90.786], ["M9", 68.160, 96.120], ["M9", 68.160, 101.453],
  ["M9", 78.160, 140.786], ["M9", 78.160, 146.120], ["M9", 78.160, 151.453], ["M9", 68.160, 140.786], ["M9", 68.160, 146.120], ["M9", 68.160, 151.453],
  ["M9", 128.160, 40.786], ["M9", 128.160, 46.120], ["M9", 128.160, 51.453], ["M9", 118.160, 40.786], ["M9", 118.160, 46.120], ["M9", 118.160, 51.453],
  ["M9", 128.160, 90.786], ["M9", 128.160, 96.120], ["M9", 128.160, 101.453], ["M9", 118.160, 90.786], ["M9", 118.160, 96.120], ["M9", 118.160, 101.453],
  ["M9", 128.160, 140.786], ["M9", 128.160, 146.120], ["M9", 128.160, 151.453], ["M9", 118.160, 140.786], ["M9", 118.160, 146.120], ["M9", 118.160, 151.453],
  ["M9", 178.160, 40.786], ["M9", 178.160, 46.120], ["M9", 178.160, 51.453], ["M9", 168.160, 40.786], ["M9", 168.160, 46.120], ["M9", 168.160, 51.453],
  ["M9", 178.160, 90.786], ["M9", 178.160, 96.120], ["M9", 178.160, 101.453], ["M9", 168.160, 90.786], ["M9", 168.160, 96.120], ["M9", 168.160, 101.453],
  ["M9", 178.160, 140.786], ["M9", 178.160, 146.120], ["M9", 178.160, 151.453], ["M9", 168.160, 140.786], ["M9", 168.160, 146.120], ["M9", 168.160, 151.453],
  ["M9", 228.160, 40.786], ["M9", 228.160, 46.120], ["M9", 228.160, 51.453], ["M9", 218.160, 40.786], ["M9", 218.160, 46.120], ["M9", 218.160, 51.453],
  ["M9", 228.160, 90.786], ["M9", 228.160, 96.120], ["M9", 228.160, 101.453], ["M9", 218.160, 90.786], ["M9", 218.160, 96.120], ["M9", 218.160, 101.453],
  ["M9", 228.160, 140.786], ["M9", 228.160, 146.120], ["M9", 228.160, 151.453], ["M9", 218.160, 140.786], ["M9", 218.160, 146.120], ["M9", 218.160, 151.453],
]
sources.VSS = [
  ["M9", 53.160, 15.786], ["M9", 53.160, 21.120], ["M9", 53.160, 26.453], ["M9", 43.160, 15.786], ["M9", 43.160, 21.120], ["M9", 43.160, 26.453],
  ["M9", 53.160, 65.786], ["M9", 53.160, 71.120], ["M9", 53.160, 76.453], ["M9", 43.160, 65.786], ["M9", 43.160, 71.120], ["M9", 43.160, 76.453],
  ["M9", 53.160, 115.786], ["M9", 53.160, 121.120], ["M9", 53.160, 126.453], ["M9", 43.160, 115.786], ["M9", 43.160, 121.120], ["M9", 43.160, 126.453],
  ["M9", 53.160, 165.786], ["M9", 53.160, 171.120], ["M9", 53.160, 176.453], ["M9", 43.160, 165.786], ["M9", 43.160, 171.120], ["M9", 43.160, 176.453],
  ["M9", 103.160, 15.786], ["M9", 103.160, 21.120], ["M9", 103.160, 26.453], ["M9", 93.160, 15.786], ["M9", 93.160, 21.120], ["M9", 93.160, 26.453],
  ["M9", 103.160, 65.786], ["M9", 103.160, 71.120], ["M9", 103.160, 76.453], ["M9", 93.160, 65.786], ["M9", 93.160, 71.120], ["M9", 93.160, 76.453],
  ["M9", 103.160, 115.786], ["M9", 103.160, 121.120], ["M9", 103.160, 126.453], ["M9", 93.160, 115.786], ["M9", 93.160, 121.120], ["M9", 93.160, 126.453],
  ["M9", 103.160, 165.786], ["M9", 103.160, 171.120], ["M9", 103.160, 176.453], ["M9", 93.160, 165.786], ["M9", 93.160, 171.120], ["M9", 93.160, 176.453],
  ["M9", 153.160, 15.786], ["M9", 153.160, 21.120], ["M9", 153.160, 26.453], ["M9", 143.160, 15.786], ["M9", 143.160, 21.120], ["M9", 143.160, 26.453],
  ["M9", 153.160, 65.786], ["M9", 153.160, 71.120], ["M9", 153.160, 76.453], ["M9", 143.160, 65.786], ["M9", 143.160, 71.120], ["M9", 143.160, 76.453],
  ["M9", 153.160, 115.786], ["M9", 153.160, 121.120], ["M9", 153.160, 126.453], ["M9", 143.160, 115.786], ["M9", 143.160, 121.120], ["M9", 143.160, 126.453],
  ["M9", 153.160, 165.786], ["M9", 153.160, 171.120], ["M9", 153.160, 176.453], ["M9", 143.160, 165.786], ["M9", 143.160, 171.120], ["M9", 143.160, 176.453],
  ["M9", 203.160, 15.786], ["M9", 203.160, 21.120], ["M9", 203.160, 26.453], ["M9", 193.160, 15.786], ["M9", 193.160, 21.120], ["M9", 193.160, 26.453],
  ["M9", 203.160, 65.786], ["M9", 203.160, 71.120], ["M9", 203.160, 76.453], ["M9", 193.160, 65.786], ["M9", 193.160, 71.120], ["M9", 193.160, 76.453],
  ["M9", 203.160, 115.786], ["M9", 203.160, 121.120], ["M9", 203.160, 126.453], ["M9", 193.160, 115.786], ["M9", 193.160, 121.120], ["M9", 193.160, 126.453],
  ["M9", 203.160, 165.786], ["M9", 203.160, 171.120], ["M9", 203.160, 176.453], ["M9", 193.160, 165.786], ["M9", 193.160, 171.120], ["M9", 193.160, 176.453],
]
