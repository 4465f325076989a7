include = "signoff/chintz_lce.limits.toml"
design = "designs/chintz_lce.json"

[files]
synth = "build/chintz_lce/synth/chintz_lce.v"
def = "build/chintz_lce/final/chintz_lce.def"
gds = "build/chintz_lce/final/chintz_lce.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/chintz_lce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chintz_lce_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "lce_slice"
lef = "build/lce_slice/abstract/lce_slice.lef"
gds = "build/lce_slice/final/lce_slice.gds"
lib = { slow = "build/lce_slice/abstract/lce_slice_slow.lib", fast = "build/lce_slice/abstract/lce_slice_fast.lib", typical = "build/lce_slice/abstract/lce_slice_typical.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first placement"

# PORT BUDGETS
# Scan pins are held by case analysis in the functional mode, and carry a
# nominal delay there so that no port is left without one.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside resets, taken through two-stage synchronizers on both edges"

# MUTANTS
# The mutant flow rewrites this module's writes to part-selects at a variable
# offset into a form that the bench's simulator evaluates wrongly, so no run
# passes on it with no mutant on. The module's own unit bench and its planted
# faults stand in; signoff/pending lists the item.
[[mutants.keep]]
module = "lce_tx_frame"
reason = "tool: the rewritten variable-offset part-select writes of this module simulate wrongly, so it is run as written"
