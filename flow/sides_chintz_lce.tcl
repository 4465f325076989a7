# CELLS OVER THE COLUMN
# Global placement leaves a few hundred cells over the slices or in a station
# gap that is not their fence. Legalization would take each to the nearest
# free site, which for a cell west of the column's middle is the west strip,
# so a queue register of the packer ended up 220 um from its slice pin. Each
# such cell goes to the column edge on the side of most of its connections
# instead, at the same height, and legalization then finds it a site there.
set block [ord::get_db_block]
set column_west {}
set column_east {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {$column_west eq "" || [$box xMin] < $column_west} { set column_west [$box xMin] }
    if {$column_east eq "" || [$box xMax] > $column_east} { set column_east [$box xMax] }
}
if {$column_west eq ""} { error "no slice found" }
set column_middle [expr {($column_west + $column_east) / 2}]

set moved_east 0
set moved_west 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL"} { continue }
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set center [expr {$x + $width / 2}]
    if {$center <= $column_west || $center >= $column_east} { continue }
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 100} { continue }
        foreach peer [$net getITerms] {
            if {[$peer getInst] eq $inst} { continue }
            lassign [$peer getAvgXY] found peer_x peer_y
            if {!$found} { lassign [[$peer getInst] getLocation] peer_x peer_y }
            set sum [expr {$sum + $peer_x}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found port_x port_y
            if {$found} {
                set sum [expr {$sum + $port_x}]
                incr count
            }
        }
    }
    if {$count == 0} { continue }
    if {$sum / $count > $column_middle} {
        $inst setLocation $column_east $y
        incr moved_east
    } else {
        $inst setLocation [expr {$column_west - $width}] $y
        incr moved_west
    }
}
puts "Column sides: $moved_east cells to the east edge, $moved_west to the west edge"
