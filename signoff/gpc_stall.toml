include = "signoff/gpc.limits.toml"
design = "build/gpc_stall/design.json"

[files]
synth = "build/gpc_stall/synth/gpc_synth.v"
odb = "build/gpc_stall/final/gpc_final.odb"
gds = "build/gpc_stall/final/gpc_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["build/gpc_stall/src/tb/models/fakeram7_64x256.sv"]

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

# The patch starts from release 2.0's final database
[frozen]
start = "build/gpc/final/gpc_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on release 2.0's routed block: ports, pins and outline stay, no release 2.0 cell moves; the clock tree is not kept because the new flip-flops join its leaf nets"
