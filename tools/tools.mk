# VERSIONS
SYNTH_VERSION := gatesyn 0.19.0
LAYOUT_VERSION := laypnr 0.25.0
SIM_VERSION := poppy 2026-12-14
EQUIV_VERSION := eqcheck 0.14.0

# COMMANDS
SYNTH = gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -no_init -exit
TOOL_VERSIONS = gatesyn --version | head -1; laypnr -version; poppy --version; eqcheck --version

# SIMULATION
# Four states, from X. $(1) file list, $(2) top, $(3) defines by SIM_DEFINE and plusargs.
SIM_RTL = poppy sim --threads 1 -f $(1) --top $(2) $(3)
SIM_DEFINE = +define+$(1)
# Netlists with the kit's cell models and no specify blocks; the calling script fills in {files} and {top}.
SIM_NETLIST = poppy sim --threads 1 -nospecify -f {files} --top {top}

# A failed check or assertion at run time, as the simulator reports it.
SIM_ERROR = ^(ERROR|FATAL):\s+

# EQUIVALENCE
include tools/eqcheck.mk
