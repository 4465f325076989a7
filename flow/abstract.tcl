source flow/read_libraries.tcl
set design $::env(DESIGN)
set corner $::env(CORNER)
read_db $::env(INPUT_DB)

# The views leave out the port drivers, which the top adds once itself, and
# take the port budgets from the routed tree's mean arrival: the wires are
# extracted first, since the constraints pick the register nearest the mean
# arrival at the time they are read.
set ::timing_view 1
set ::clock_tree_built 1
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(STAGE_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$design.lef
}
