# VERSIONS
SYNTH_VERSION := gatesyn 0.19.0
LAYOUT_VERSION := laypnr 0.25.0
SIM_VERSION := poppy 2026-12-14
EQUIV_VERSION := eqcheck 0.14.0

# COMMANDS
SYNTH = gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -no_init -exit
TOOL_VERSIONS = gatesyn --version | head -1; laypnr -version
