include = "signoff/egilsay_fm.limits.toml"
design = "design.json"

[files]
synth = "build/synth/egilsay_fm.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/egilsay_fm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egilsay_fm_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after the floorplan"

# POWER
[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
