include = "signoff/gpc.limits.toml"
design = "design.json"

[files]
synth = "build/gpc/synth/gpc_synth.v"
odb = "build/gpc/final/gpc_final.odb"
gds = "build/gpc/final/gpc_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports with scan_out tied low; flip-flops are swapped and stitched into 16 chains by the flow"

[[mode]]
name = "func"
sdc = ["constraints/gpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gpc_shift.sdc"]

# The completion word's bit 16 is specified as 0 (Laatzen-GPC interface, Completion)
[[allow]]
what = "constant_output"
names = ["cpl_data[16]"]
reason = "bit 16 of the completion word is reserved and specified as 0"
