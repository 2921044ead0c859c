# Aulla-CCS sign-off at 770 MHz
include = "signoff/aulla_ccs.limits.toml"
design = "design.json"

[files]
synth = "build/synth/aulla_ccs.v"
def = "build/flow/6_place.def"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/aulla_ccs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aulla_ccs_shift.sdc"]

# Scan ports in functional mode: half a period of their chain's clock, so that the stitched chains' ends are timed
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Macro models; the kit's are missing, have other ports or OR their writes
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/ccs_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# Scan is stitched by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched after the floorplan and the first placement"

[power]
workload = "test=workload"
