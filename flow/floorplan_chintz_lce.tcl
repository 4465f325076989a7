# DIE AND ROWS
# The slice column sets the die. Eight slices of the slice's own rows, gaps of
# 7 rows (1.89 um) and two station gaps of 37 rows (9.99 um) fill the core's
# rows exactly, so that every slice edge lies on a row edge before the pins are
# snapped to the tracks (see SLICES). The die height is
# the next multiple of 8 um that leaves about 1 um or more at either end, so that
# the width is a whole number of microns at 1.6:1, and the column stands in its
# middle on whole rows. The width beyond the column is shared 45% west and
# 55% east. With frames crossing the slice boundary as chunk pairs, the
# packer and the unpacker outgrew the east strip's 47% of the plan: the first
# placement spread their cells west, and global routes along the column's
# east edge overflowed on 2,482 tracks.
set site_width 0.054
set row_height 0.27
set margin 1.08
set slice_master [[ord::get_db] findMaster lce_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_rows [expr {round([ord::dbu_to_microns [$slice_master getHeight]] / $row_height)}]
set gap_rows {7 37 7 7 7 37 7}
set core_rows [expr {8 * $slice_rows + [tcl::mathop::+ {*}$gap_rows]}]
set column_height [expr {$core_rows * $row_height}]
set die_height [expr {8 * int(ceil(($column_height + 2 * $margin) / 8.0))}]
set core_bottom [format %.3f [expr {$row_height * round(($die_height - $column_height) / 2 / $row_height)}]]
set core_top [format %.3f [expr {$core_bottom + $column_height}]]
set die_width [expr {$die_height * 5 / 8}]
set core_right [format %.3f [expr {$site_width * floor(($die_width - $margin) / $site_width)}]]
set strips [expr {$core_right - $margin - $slice_width}]
set slice_x [format %.3f [expr {$margin + $site_width * round(0.45 * $strips / $site_width)}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list $margin $core_bottom $core_right $core_top] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "Die $die_width x $die_height um, $core_rows rows, slice column at x $slice_x"

# SLICES
# Slice 0 is at the north, and every slice is placed R0. A slice's edge pins
# sit on its own M4 and M6 tracks, and a mirrored slice can never have both
# layers on the top's tracks at once, because the two grids' offsets differ by
# half a pitch. place_macro moves each slice by less than 0.2 um from its row
# position until its pins lie on the top's tracks.
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lce_slice"} { continue }
    if {![regexp {(\d+)\D*$} [$inst getName] -> number]} {
        error "slice [$inst getName] has no number"
    }
    dict set slices $number $inst
}
if {[dict size $slices] != 8} { error "found [dict size $slices] slices, not 8" }
set first_row $core_rows
for {set number 0} {$number < 8} {incr number} {
    set inst [dict get $slices $number]
    set first_row [expr {$first_row - $slice_rows}]
    set y [format %.3f [expr {$core_bottom + $row_height * $first_row}]]
    place_macro -macro_name [$inst getName] -location [list $slice_x $y] -orientation R0
    $inst setPlacementStatus FIRM
    if {$number < 7} { set first_row [expr {$first_row - [lindex $gap_rows $number]}] }
}

# CHANNEL STATIONS
# Each station is fenced into one of the two wide gaps of the column: the
# station that takes chan_in into the northern gap, the other into the
# southern one. The fences admit other cells too.
set boxes [lsort -real -decreasing -index 1 [lmap number [dict keys $slices] {
    set box [[dict get $slices $number] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set gaps {}
for {set index 0} {$index < 7} {incr index} {
    set upper [lindex $boxes $index]
    set lower [lindex $boxes [expr {$index + 1}]]
    if {[lindex $upper 1] - [lindex $lower 3] > [ord::microns_to_dbu 5]} {
        lappend gaps [list [lindex $upper 0] [lindex $lower 3] [lindex $upper 2] [lindex $upper 1]]
    }
}
set stations {}
set file [open $::env(MODULES)]
foreach {module instance} [read $file] {
    if {$module eq "lce_chan_station"} { lappend stations $instance }
}
close $file
if {[llength $gaps] != 2 || [llength $stations] != 2} { error "found [llength $gaps] station gaps and [llength $stations] stations" }
set members {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach station $stations {
        if {[string first "$station." $name] == 0} { dict lappend members $station $inst }
    }
}
foreach station $stations {
    set gap [lindex $gaps 1]
    foreach inst [dict get $members $station] {
        set data [$inst findITerm D]
        if {$data ne "NULL" && [$data getNet] ne "NULL" && [string match chan_in* [[$data getNet] getName]]} { set gap [lindex $gaps 0] }
    }
    set region [odb::dbRegion_create $block $station]
    odb::dbBox_create $region {*}$gap
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $station]
    foreach inst [dict get $members $station] { $group addInst $inst }
}

# TAPS
# The 1.89 um gaps lose all their rows to the 1.08 um halo and stay routing
# channels for the wires between the strips; the station gaps keep 29 rows.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x 0.54 -halo_width_y 1.08
