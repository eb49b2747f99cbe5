include = "signoff/torun_pbe.limits.toml"
design = "design.json"

[vars]
layout = "build/flow/final/torun_pbe.def"

[files]
synth = "build/synth/torun_pbe.v"
def = "$layout"
gds = "build/flow/final/torun_pbe.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# the kit ships only an empty stub of this memory
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

[power]
workload = "test=workload"

# raw reset pins into their two-stage synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously at their pins and pass a two-stage synchronizer of their own clock"
