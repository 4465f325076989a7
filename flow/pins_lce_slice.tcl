set block [ord::get_db_block]

# PINS
# Transmit input, receive output, control, clock, reset and scan enter on the
# west edge, transmit output and receive input on the east edge. The clock
# takes the middle of the west edge.
set west_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    if {[regexp {^(tx_out_|rx_in_)} $name]} { lappend east_pins $name } else { lappend west_pins $name }
}
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $west_pins clk] -region left:*
set middle [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] / 2}]
set_io_pin_constraint -pin_names clk -region left:[expr {$middle - 1}]-[expr {$middle + 1}]
# Four tracks between pins give 651 places on M4 and M6 along the 71.55 um
# edge, room for the 523 east pins, whose two frame buses carry a chunk pair
# (256 bits) each, and the 340 west pins spread over the whole edge.
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 4 -min_distance_in_tracks
