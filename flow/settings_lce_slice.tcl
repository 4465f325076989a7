# FLOORPLAN
set utilization_target 63.0
set signal_layers M2-M6
set clock_layers M4-M6
set supply_pin_layer M6

# SCAN
set scan_chains {clk {0 1 2 3}}

# PLACEMENT
set place_density 0.70
