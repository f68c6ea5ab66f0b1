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
# The exceptions are the cells of the old cones that the patch left without a load, the register
# decode_address_q[31] that the variant merged with a partner (build/gpc_stall/eco/reports/removed_cells.txt), and
# the registers whose names take the variant's cell type (renamed_cells.txt there), under their release 2.0 names;
# a bracketed index is matched by wildcards, and fill is not counted as placement
# 154 removed and 7 renamed cells, written by eco/frozen_except.py from the ECO build's reports
except = ["_093722_", "_093725_", "_093727_", "_093732_", "_093734_", "_093736_", "_093739_", "_093741_", "_093752_",
          "_099340_", "_099460_", "_100098_", "_100102_", "_100279_", "_093052_", "_093043_", "_093010_", "_100110_",
          "_093064_", "_093061_", "_093069_", "_093067_", "_093072_", "_093070_", "_093075_", "_093078_", "_093082_",
          "_093084_", "_093003_", "_093687_", "_093691_", "_093695_", "_093699_", "_093703_", "_093707_", "_093711_",
          "_100280_", "_100287_", "_093158_", "_100319_", "place4933", "place4953", "_100291_", "_093713_",
          "_093721_", "_093723_", "_093724_", "_093726_", "_093730_", "_093731_", "_093733_", "place5542",
          "_093735_", "place5604", "_093738_", "_093737_", "_093740_", "_093749_", "_093751_", "_099459_",
          "_100091_", "_100097_", "_093002_", "_100278_", "_093042_", "_093009_", "_100109_", "_093063_", "_093060_",
          "_093068_", "_093066_", "_093071_", "_093074_", "_093077_", "_093081_", "_093083_", "_092963_", "_092971_",
          "_093686_", "_093690_", "_093694_", "_093698_", "_093702_", "_093706_", "_093710_", "_100286_", "_093157_",
          "_100319__17", "_093049_", "_093062_", "_100290_", "place5543", "place5605", "_093729_", "_093728_",
          "place5887", "_093748_", "_093750_", "_099458_", "_100096_", "_093720_", "_093038_", "_093041_",
          "_093008_", "_100105_", "_100108_", "_093051_", "_093053_", "_093059_", "_093065_", "_093073_", "_093076_",
          "_093080_", "_093040_", "_092970_", "place5888", "_093048_", "_093719_", "place5541", "_100092_",
          "_100093_", "_100094_", "_100095_", "_093023_", "_093007_", "_100107_", "_093050_", "_093058_", "_093047_",
          "_093039_", "_093683_", "_093046_", "_093022_", "_100106_", "_093055_", "_093057_", "_093680_", "_093682_",
          "_093037_", "_093056_", "_093681_", "_093029_", "_093036_", "_093028_", "_093035_",
          "u_scheduler.decode_address_q*31*$_DFF_P_", "place4952", "_093079_", "_093001_", "_093045_", "_093000_",
          "_093044_", "_092999_", "_092958_", "u_scheduler.group_q*18*$_SDFFE_PP0P_",
          "u_scheduler.group_q*19*$_SDFFE_PP0P_", "u_scheduler.group_q*20*$_SDFFE_PP0P_",
          "u_scheduler.group_q*21*$_SDFFE_PP0P_", "u_scheduler.group_q*22*$_SDFFE_PP0P_",
          "u_scheduler.group_q*23*$_SDFFE_PP0P_", "u_scheduler.group_q*26*$_SDFFE_PP0P_"]
reason = "a functional ECO on release 2.0's routed block: ports, pins and outline stay and no release 2.0 cell moves; the cells that the patch leaves without a load and the merged register are removed, and 7 registers are renamed as the variant names them; the clock tree is not kept because the new flip-flops join its leaf nets"

# Frame 0xA2 of set stall stalls in pass 2 under pass limit 8. Release 2.0's four-pass frame takes 3,154 cycles,
# and the scheduler's pass is 66 slots of 8 cycles, so two passes take 3,154 - 2 x 528 = 2,098; the range allows two
# cycles for the hand-overs between neighbouring frames of the stream. A 537-cycle pass would give 2,080.
[[goal]]
figure = "bench_stall_frame_cycles"
min = 2098
max = 2100

# The patch copies 2,640 cells and adds 32 flip-flops (build/gpc_stall/eco/patch/patch.json), each flip-flop
# brings a chain inverter and the merged register leaves one in its place, 2,705 cells in all. The ceiling allows a
# tenth more for the buffers of the stage's own repair of the patch's nets and for the 7 renamed registers.
[[goal]]
figure = "cells_added"
max = 2975
