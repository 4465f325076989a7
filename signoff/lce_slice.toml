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

# PORT BUDGETS
# Derived from the top in constraints/lce_slice_func.sdc: every boundary path is
# a register at each side and at most 450 um of top-level wire.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# MUTANTS
# The mutant flow rewrites this module's writes to part-selects at a variable
# offset into a form that the bench's simulator evaluates wrongly, so no run
# passes on it with no mutant on. The module's own unit bench and its planted
# faults stand in; signoff/pending lists the item.
[[mutants.keep]]
module = "lce_tx_frame"
reason = "tool: the rewritten variable-offset part-select writes of this module simulate wrongly, so it is run as written"
