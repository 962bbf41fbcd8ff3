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
