include = "signoff/dms.limits.toml"
design = "design.json"

[files]
synth = "build/synth/dms.v"
def = "build/flow/final/dms.def"
gds = "build/flow/final/dms.gds"

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/dms_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dms_shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# POWER

[power]
workload = "test=workload"
