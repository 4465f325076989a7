# DIE AND ROWS
# 240 rows of 0.27 um, with four sites kept free at either end for the edge pins.
initialize_floorplan -die_area {0 0 218 64.8} -core_area {0.216 0 217.784 64.8} -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# DICTIONARY BANKS
# The banks sit in one row across the middle, on a height that is a whole
# number of rows and of M4 tracks, so that their pins land on tracks. Each
# half holds two pairs, and a pair turns its pin edges towards a common channel
# of lane logic: the west bank of a pair is mirrored (pins east) and the east
# bank is not (pins west). Transmit banks fill the west half, receive banks the
# east half, and lanes go west to east within a half.
set bank_y 15.12
set lane_channel 16.0
set bank_width 8.36
set half_width 109.0
set block [ord::get_db_block]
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
    set x [expr {round($x / 0.054) * 0.054}]
    place_macro -macro_name $name -location [list $x $bank_y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Rows stop 0.54 um short of every bank. Along each pin edge a further 3 um is
# kept free of the first placement, as a soft blockage, for the hold buffers
# that every bank input needs (about five each, 63 um2 a bank).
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

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x 0.54 -halo_width_y 0.54
