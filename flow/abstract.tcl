source flow/read_libraries.tcl
set design $::env(DESIGN)
set corner $::env(CORNER)
read_db $::env(INPUT_DB)

# The views leave out the port drivers, which the top adds once itself.
set ::timing_view 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(STAGE_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$design.lef
}
