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
