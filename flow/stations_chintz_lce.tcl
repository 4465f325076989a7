# STATION REGISTERS
# Each station register stands at the x of its bit's channel pins, in a row of
# its gap picked by the bit, so that the channel's wires leave the gap straight
# up or down on M7. Left to the placer, the registers spread along the gaps and
# their wires ran along them to the pins, 1,100 to 1,200 tracks short at global
# routing in each gap.
set block [ord::get_db_block]
set placed 0
foreach group [$block getGroups] {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} { lappend rows [$row_box yMin] }
    }
    set rows [lsort -integer -unique $rows]
    if {![llength $rows]} { error "the fence of [$group getName] holds no row" }
    foreach inst [$group getInsts] {
        if {![regexp {\\\[(\d+)\\\]} [$inst getName] -> bit]} { continue }
        set pin [$block findBTerm "chan_in\[$bit\]"]
        if {$pin eq "NULL"} { error "no channel pin for [$inst getName]" }
        set x [lindex [$pin getFirstPinLocation] 1]
        $inst setLocation $x [lindex $rows [expr {$bit % [llength $rows]}]]
        incr placed
    }
}
if {$placed != 1200} { error "placed $placed station registers, not 1,200" }
puts "Stations: $placed registers beside their channel pins"
