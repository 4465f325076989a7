# FLOORPLAN
# The outline's rows, for about 63% once routed.
set rows 265
set utilization_target 63.0
set signal_layers M2-M6
set clock_layers M4-M6
set supply_pin_layer M6

# SCAN
set scan_chains {clk {0 1 2 3}}

# PLACEMENT
set place_density 0.70
set place_repair_timing 1
set global_place_scripts {}
set place_hold_scan_enable 0
set place_scripts {}
set place_repair_options {}

# WIRE ESTIMATES
# The slice's signed-off layout was made with the platform's wire values and
# its clock estimated as M5 wire.
set estimate_by_rules 0

# CLOCK TREE
set clock_wire_layer M5
set cts_max_skew 30
set bank_clock_buffer BUFx8_ASAP7_75t_L
set bank_clock_lead 45

# TIMING REPAIR
set setup_margin 0
set hold_margin 5
set hold_buffer_percent 20

# ROUTING
set route_adjustments {M2-M5 0.25 M6 0.1}
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
