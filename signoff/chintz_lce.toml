# The feed points of the assumed bump array are generated from the layout's
# M9 straps by scripts/bump_sources.py (make power-sources).
include = ["signoff/chintz_lce.limits.toml", "signoff/chintz_lce.power.toml"]
design = "designs/chintz_lce.json"
# The top holds about 240,000 cells and eight slices: every tool gets four
# times its usual time before it counts as timed out.
patience = 4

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

# The register port's four-phase handshake: the request level goes into clk
# and the acknowledge level back into cfg_clk, each through a two-stage
# synchronizer. The address, direction and write data are registered on
# cfg_clk with the request, and these copies, the read data and the error are
# held while they cross (the interface description, register port).
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_request", "u_regs.engine_ack"]
reason = "request and acknowledge levels of the register port's handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_address", "u_regs.request_write", "u_regs.request_data"]
to = ["u_regs.address", "u_regs.write", "u_regs.write_data"]
reason = "registered on cfg_clk at the edge that raises the request and kept through a cfg_clk reset until the next request, and taken into clk only at the start of an access, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data", "u_regs.read_error"]
to = ["u_regs.reg_rdata", "u_regs.reg_error"]
reason = "held in clk until the request falls, and taken into cfg_clk only while the synchronized acknowledge is high"

# UNREAD INPUTS
# The register port carries 32-bit write data, and the writable registers,
# ENABLE (bits 7:0) and FLUSH (bit 0), read no more than its low eight bits
# (the interface description, register map).
[[allow]]
what = "unread_input"
names = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "bits 31:8 of the register port's write data are held by no register"

# MUTANTS
# The mutant flow rewrites this module's writes to part-selects at a variable
# offset into a form that the bench's simulator evaluates wrongly, so no run
# passes on it with no mutant on. The module's own unit bench and its planted
# faults stand in; signoff/pending lists the item.
[[mutants.keep]]
module = "lce_tx_frame"
reason = "tool: the rewritten variable-offset part-select writes of this module simulate wrongly, so it is run as written"
