# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# The strips and station gaps have the slice's rails and M5 and M6 straps.
# Above them M7 straps run north-south over the whole die, between the channel
# wires, and M8 and M9 straps carry the supply from the bumps, which sit at
# 50 um for each rail. M9 straps are the top's supply pins. M8 and M9 carry no
# signal, so their straps are as wide as the layers allow (2 um) at 6.25 um for
# each rail, a pitch that divides the bumps' 50 um: at 25 um (1.6 um wide) the
# top's own share of the drop from the bumps, with the slices' current along
# their pins, came to about 4% on VDD with the slices' power alone, at 6.25 um
# to 1.1% on VDD and 1.6% on VSS (trials on the floorplan's database).
# The M7 straps stand every 5.4 um for each rail. At 21.6 um the column's two
# station gaps, whose channel and hold buffers draw about three times the
# die's average current, dropped 3.18% on VDD; with the grid drawn again on
# run 28's routed layout (make ir-grid-trial) 10.8 um gave 2.19% and 5.4 um
# 1.87% (VSS 1.76%), the M6 to M7 vias over the gaps being the narrow part.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 5.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 6.25 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 6.25 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break the cut spacing of V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# The M7 straps cross every slice's M6 supply pins.
define_pdn_grid -name slices -macro -cells lce_slice -halo 0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
