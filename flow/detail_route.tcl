source flow/read_libraries.tcl
set design $::env(DESIGN)
source flow/settings_$design.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
set_mode func
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set stage $::env(STAGE_DIR)

# DETAILED ROUTE
detailed_route -output_drc $stage/drc.rpt -verbose 1

# CONSTRAINTS
# Read once the routed wires are extracted, so that the port budgets count
# from the register nearest the routed tree's mean arrival, as at sign-off.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_extraction_rules_file $rules
extract_parasitics -ext_model_file $rules -for_timing
read_sdc $::env(SDC_FILE)
source flow/shift_mode.tcl
set_propagated_clock [all_clocks]

# REPAIR ON EXTRACTED WIRES
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $stage/drc.rpt]

# FILL
# Plain fillers only: they hold nothing but the rails, so they can go in after
# the wires without breaking a spacing rule.
filler_placement $filler_cells
global_connect
check_placement

write_db $stage/$design.odb

# REPORTS
detailed_route -check_only -output_drc $stage/drc.rpt
extract_parasitics -ext_model_file $rules -for_timing
source flow/reports.tcl
report_clock_skew -include_internal_latency -digits 1 > $stage/skew.rpt
report_clock_skew -hold -include_internal_latency -digits 1 >> $stage/skew.rpt
source flow/clock_report.tcl
