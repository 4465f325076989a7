# DIE AND ROWS
# 218 um wide and a whole number of rows of 0.27 um tall, with four sites kept
# free at either end for the edge pins.
set height [format %.3f [expr {$rows * 0.27}]]
initialize_floorplan -die_area [list 0 0 218 $height] -core_area [list 0.216 0 217.784 $height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# DICTIONARY BANKS
# The banks sit in one row across the middle, on a height that is a whole
# number of rows and of M4 tracks (a multiple of 2.16 um), so that their pins
# land on tracks. Each half holds two pairs, and a pair turns its pin edges
# towards a common channel of lane logic: the west bank of a pair is mirrored
# (pins east) and the east bank is not (pins west). Transmit banks fill the
# west half, receive banks the east half, and lanes go west to east within a
# half.
set bank_height 33.6
set bank_y [format %.2f [expr {2.16 * round(($height - $bank_height) / 2 / 2.16)}]]
set lane_channel 16.0
set bank_width 8.36
set half_width 109.0
set block [ord::get_db_block]
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
set m5_offset [ord::dbu_to_microns $m5_origin]
set m5_pitch [ord::dbu_to_microns $m5_step]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} { continue }
    set name [$inst getName]
    if {![regexp {(?:^|[./])u_(tx|rx)} $name -> half] || ![regexp {lane\D{0,4}(\d+)} $name -> lane]} {
        error "bank $name names no half (u_tx, u_rx) or lane"
    }
    set pair [expr {$lane / 2}]
    set pair_center [expr {($half eq "rx" ? $half_width : 0) + $half_width * (2 * $pair + 1) / 4.0}]
    if {$lane % 2 == 0} {
        set x [expr {$pair_center - $lane_channel / 2 - $bank_width}]
        set orientation MY
    } else {
        set x [expr {$pair_center + $lane_channel / 2}]
        set orientation R0
    }
    # The pin edge lies on an M5 track. The pins are 24 nm squares at the edge,
    # and a via to M5 on a track inside them reaches its pad into the bank's
    # obstruction; on the edge the pad stays on the pin and outside.
    set pin_edge [expr {$lane % 2 == 0 ? $x + $bank_width : $x}]
    set pin_edge [expr {$m5_offset + $m5_pitch * round(($pin_edge - $m5_offset) / $m5_pitch)}]
    set x [format %.3f [expr {$lane % 2 == 0 ? $pin_edge - $bank_width : $pin_edge}]]
    place_macro -macro_name $name -location [list $x $bank_y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Rows stop 0.54 um short of every bank. Along each pin edge a further 3 um is
# kept free of the first placement, as a soft blockage, for the hold buffers
# at the bank inputs and the wires into the 210 pins.
set hold_strip 3.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set pins_east [expr {[$inst getOrient] eq "MY"}]
    set x_edge [expr {$pins_east ? [$box xMax] : [$box xMin]}]
    set strip [expr {[ord::microns_to_dbu $hold_strip] + [ord::microns_to_dbu 0.54]}]
    set x_far [expr {$pins_east ? $x_edge + $strip : $x_edge - $strip}]
    set blockage [odb::dbBlockage_create $block [expr {min($x_edge, $x_far)}] [$box yMin] [expr {max($x_edge, $x_far)}] [$box yMax]]
    $blockage setSoft
}

# PIN ACCESS
# Only the M5 track on the pin edge crosses the bank's pins, and V4 vias on it
# for pins 144 nm apart break the M5 end-of-line rules. M5 is therefore kept
# off that track along every pin edge, so each pin is reached by an M4 wire
# from outside and rises to M5 further out, where vias can stagger.
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set pins_east [expr {[$inst getOrient] eq "MY"}]
    set x_edge [expr {$pins_east ? [$box xMax] : [$box xMin]}]
    set inside [expr {$pins_east ? $x_edge - [ord::microns_to_dbu 0.05] : $x_edge + [ord::microns_to_dbu 0.05]}]
    set outside [expr {$pins_east ? $x_edge + [ord::microns_to_dbu 0.03] : $x_edge - [ord::microns_to_dbu 0.03]}]
    odb::dbObstruction_create $block $m5 [expr {min($inside, $outside)}] [$box yMin] [expr {max($inside, $outside)}] [$box yMax]
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x 0.54 -halo_width_y 0.54
