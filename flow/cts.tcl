source flow/read_libraries.tcl
set design $::env(DESIGN)
source flow/settings_$design.tcl
read_db $::env(INPUT_DB)
set_mode func
read_sdc $::env(SDC_FILE)
# WIRE ESTIMATES
# Either the extraction rules foretell every wire, clock wires too, or the
# platform's values stand, with the clock as wire of one layer (settings).
if {$estimate_by_rules} {
    set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
if {!$estimate_by_rules} {
    # The platform takes clock wires at 51 ohm/um. The tree is routed on the
    # clock layers, so it is estimated as wire of the middle one.
    set_wire_rc -clock -layer $clock_wire_layer
}
set block [ord::get_db_block]

# CLOCK TREE
source flow/clock_tree_$design.tcl

# TIMING REPAIR
# Port budgets count from the tree's mean arrival, so the constraints are read
# again now that the tree stands, and only once the wires are estimated: the
# reference register that the constraints pick is the one nearest the mean
# arrival at the time they are read. Repair at placement may close ends within
# reach beside the failing ones, and that setting stays with the database;
# here it spent most of the stage on a few far ends, so it is cleared.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
source flow/shift_mode.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
reset_opt_config -close_reachable
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement

# REPORTS
source flow/reports.tcl
report_clock_skew -include_internal_latency -digits 1 > $::env(STAGE_DIR)/skew.rpt
report_clock_skew -hold -include_internal_latency -digits 1 >> $::env(STAGE_DIR)/skew.rpt
report_cts -out_file $::env(STAGE_DIR)/cts.rpt
source flow/clock_report.tcl

write_db $::env(STAGE_DIR)/$design.odb
