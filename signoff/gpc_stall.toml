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

# Frame 0xA2 of set stall stalls in pass 2 under pass limit 8. Release 2.0's four-pass frame takes 3,154 cycles,
# and the scheduler's pass is 66 slots of 8 cycles, so two passes take 3,154 - 2 x 528 = 2,098; the range allows two
# cycles for the hand-overs between neighbouring frames of the stream. A 537-cycle pass would give 2,080.
[[goal]]
figure = "bench_stall_frame_cycles"
min = 2098
max = 2100

# The patch copies 2,843 cells and adds 32 flip-flops (build/gpc_stall/eco/patch/patch.json), and each flip-flop
# brings a chain inverter, 2,907 cells in all. The ceiling allows a tenth more for the buffers and sizes of the
# stage's own repair of the patch's nets.
[[goal]]
figure = "cells_added"
max = 3200
