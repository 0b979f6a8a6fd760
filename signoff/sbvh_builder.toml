include = "signoff/sbvh_builder.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/synth.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "por_n"]
modes = ["func"]
reason = "rst_n and por_n are asynchronous at the pins and each enters a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "por_n"]
modes = ["shift"]
reason = "in scan shift the reset synchronizers are ordinary chain flops and the reset pins are held by the tester"
