include = "signoff/lce_slice.limits.toml"
design = "designs/lce_slice.json"

[files]
synth = "build/lce_slice/synth/lce_slice.v"
def = "build/lce_slice/final/lce_slice.def"
gds = "build/lce_slice/final/lce_slice.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lce_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lce_slice_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first placement"
