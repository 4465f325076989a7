# FLOORPLAN
set channel_limit 12.0
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layer M9

# SCAN
set scan_chains {clk {32 33 34} cfg_clk {35}}

# PLACEMENT
set place_density 0.60
set place_repair_timing 1
set place_scripts {flow/channel_chintz_lce.tcl}
# The top's area is set by the slice column, and repair at placement reported
# 176% of the cells' area still free, so it may trade area for time.
set place_repair_options {-area_per_period 20 -close_reachable 1}

# TIMING REPAIR
set setup_margin 0
