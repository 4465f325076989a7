source flow/read_libraries.tcl
set design $::env(DESIGN)
read_db $::env(INPUT_DB)
set stage $::env(STAGE_DIR)

# VIEWS
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $stage/$design.odb
write_def $stage/$design.def
write_verilog -remove_cells {FILLER* TAPCELL*} $stage/$design.v

# EXTRACTED TIMING
# Each corner gets a SPEF of its own. The platform's extraction rules hold a
# single model, so both come from one extraction. The constraints are read
# after it, so that the port budgets count from the register nearest the
# extracted tree's mean arrival, as at sign-off. One read of the SPEF then
# serves every scene of both modes; a read for one corner alone would leave
# the shift scenes without wires.
set ::clock_tree_built 1
set_mode func
# A layout that the router left with shorts or opens is still extracted, so
# that its timing can be read; the router's report counts those faults.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
foreach corner $::env(CORNERS) { write_spef $stage/${design}_$corner.spef }
read_sdc $::env(SDC_FILE)
source flow/shift_mode.tcl
set_propagated_clock [all_clocks]
read_spef $stage/${design}_[lindex $::env(CORNERS) 0].spef
source flow/reports.tcl
report_clock_skew -include_internal_latency -digits 1 > $stage/skew.rpt
report_clock_skew -hold -include_internal_latency -digits 1 >> $stage/skew.rpt
source flow/clock_report.tcl
detailed_route -check_only -output_drc $stage/drc.rpt
