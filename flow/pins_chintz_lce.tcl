set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# THROUGH CHANNEL
# Bit i of chan_in on the north edge and bit i of chan_out on the south edge
# share one M7 track between x 135 and 215, so every channel wire runs
# straight over the slices. Tracks within 0.1 um of an M7 strap are skipped,
# and the 600 bits are spread evenly over the rest.
set m7 [[ord::get_db_tech] findLayer M7]
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $m7} { lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]] }
        }
    }
}
set tracks {}
for {set x [expr {0.016 + 0.064 * ceil((135 - 0.016) / 0.064)}]} {$x < 215} {set x [expr {$x + 0.064}]} {
    set free 1
    foreach strap $straps {
        if {$x > [lindex $strap 0] - 0.1 && $x < [lindex $strap 1] + 0.1} { set free 0 }
    }
    if {$free} { lappend tracks [format %.3f $x] }
}
set bits 600
if {[llength $tracks] < $bits} { error "only [llength $tracks] free M7 tracks for $bits channel bits" }
for {set bit 0} {$bit < $bits} {incr bit} {
    set x [lindex $tracks [expr {$bit * [llength $tracks] / $bits}]]
    place_pin -pin_name "chan_in\[$bit\]" -layer M7 -location [list $x $die_height] -force_to_die_boundary
    place_pin -pin_name "chan_out\[$bit\]" -layer M7 -location [list $x 0] -force_to_die_boundary
}

# CLOCK AND RESET
# The clock enters at the middle of the west edge, where the trunk starts.
set middle [expr {$die_height / 2}]
place_pin -pin_name clk -layer M4 -location [list 0 $middle] -force_to_die_boundary
place_pin -pin_name rst_n -layer M4 -location [list 0 [expr {$middle + 2}]] -force_to_die_boundary

# MESH, LINK, REGISTER AND SCAN PINS
# Mesh pins fill the west edge above the south-west corner, link pins the east
# edge. The register port and its clock take the south edge of the corner,
# scan the west edge below the mesh pins.
set mesh_pins {}
set link_pins {}
set register_pins {}
set scan_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    switch -regexp -- $name {
        {^mesh_} { lappend mesh_pins $name }
        {^link_} { lappend link_pins $name }
        {^(reg_|cfg_)} { lappend register_pins $name }
        {^scan_} { lappend scan_pins $name }
    }
}
set_io_pin_constraint -pin_names $mesh_pins -region left:70-[expr {$die_height - 1}]
set_io_pin_constraint -pin_names $link_pins -region right:*
set_io_pin_constraint -pin_names $register_pins -region bottom:1-66
set_io_pin_constraint -pin_names $scan_pins -region left:1-69
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks
