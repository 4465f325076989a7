source flow/read_libraries.tcl
set design $::env(DESIGN)
source flow/settings_$design.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
set_mode func
# WIRE ESTIMATES
# Either the extraction rules foretell every wire, clock wires too, or the
# platform's values stand, with the clock as wire of one layer (settings).
if {$estimate_by_rules} {
    set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {!$estimate_by_rules} {
    set_wire_rc -clock -layer $clock_wire_layer
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set stage $::env(STAGE_DIR)

# GLOBAL ROUTE
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $stage/congestion.rpt -verbose

# CONSTRAINTS
# Port budgets count from the register nearest the tree's mean arrival when
# the constraints are read, so they are read once the global routes give the
# clock wires' delays. Read before any wires, they had picked a register that
# the routed clock reaches 220 ps after the mean.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
source flow/shift_mode.tcl
set_propagated_clock [all_clocks]

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental
check_placement

write_db $stage/$design.odb

# REPORTS
source flow/reports.tcl
source flow/clock_report.tcl
