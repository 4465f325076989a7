# FLOORPLAN
set channel_limit 12.0
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layer M9

# SCAN
set scan_chains {clk {32 33 34} cfg_clk {35}}
set scan_stripe 10

# PLACEMENT
# The packer and the unpacker, with frames crossing as chunk pairs, fill
# about 55% of the east strip. At a target density of 0.60 or 0.65 the first
# placement spread up to 4,600 of their cells into the west strip, and the
# placement stage ended at -1,227 ps; at 0.80 it ended at -131.5 ps, and at
# -199.6 ps and -0.55 ns with the scan enable held and the sides step below.
set place_density 0.80
set place_repair_timing 1
set place_hold_scan_enable 1
# Cells by strip, as patterns of their names, for the sides of the column
# after each global placement. The unpacker's discard counter feeds the
# register block, and the pulses into it are registered on the way there.
set east_modules {u_transmit.u_packer.* u_receive.u_unpacker.*}
set west_modules {u_transmit.g_ingress* u_transmit.u_xbar.* u_receive.u_xbar_rx.* u_receive.g_egress* u_control.* u_regs.*
    u_receive.u_unpacker.discard_count*}
set global_place_scripts {flow/sides_chintz_lce.tcl}
set place_scripts {flow/stations_chintz_lce.tcl flow/channel_chintz_lce.tcl}
# The top's area is set by the slice column, and repair at placement reported
# 176% of the cells' area still free, so it may trade area for time.
set place_repair_options {-area_per_period 20 -close_reachable 1}

# WIRE ESTIMATES
# Placement, the tree and global routing estimate wires, clock wires too, as
# the extraction rules foretell them. With the platform's values and the clock
# taken as M5 wire, run 33's global routes put the packer's registers' clock
# at 722 ps at the fast corner, where extraction found 479 (the forecast from
# the same routes: 476), and the hold repairs of the tree and global-route
# stages added about 50,000 buffers, up to 20 in series on paths that
# extraction then found 263 ps over hold and 162 ps short of setup.
set estimate_by_rules 1

# CLOCK TREE
# The trunk stands 4 um west of the slice column, beside the slices' clock
# pins. A BUFx24 takes about 45 ps at the slow corner even on a short wire,
# while 160 um of wire add about 20 ps, so the repeaters stand up to 160 um
# apart. A delay buffer adds about 25 ps.
set clock_wire_layer M5
set cts_max_skew 30
set trunk_offset 4
set trunk_segment 160
set trunk_buffer BUFx24_ASAP7_75t_L
set station_leaf_size 40
set station_leaf_buffer BUFx12f_ASAP7_75t_L
set slice_clock_buffer BUFx8_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_estimate 25

# TIMING REPAIR
set setup_margin 0
set hold_margin 5
# Every input register of the top needs hold padding for the derates on the
# clock's insertion delay, and the default cap of 20% of the cells stopped
# hold repair 65 ps short.
set hold_buffer_percent 40

# ROUTING
# The slice's 0.25 on M2 to M5 left the station gaps and the column's corners
# about 2,700 tracks short at global routing, with the layers 25% to 51% used
# over the die.
set route_adjustments {M2-M5 0.15 M6 0.1}
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
