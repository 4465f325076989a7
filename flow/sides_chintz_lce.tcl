# SIDES OF THE COLUMN
# Global placement starts every cell near the die's middle, over the slice
# column, and spreads them out to either side, so some cells of the packer
# and the unpacker end in the west strip, and some cells stay over a slice or
# in a station gap outside their fence, where legalization would take them to
# the nearest free site, often across the column. Cells named for a module
# of one strip go to the column edge on that strip's side, every other cell
# on the wrong side goes to the edge on the side of most of its connections,
# and placement goes on from there.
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

proc module_side {name} {
    foreach side {east west} {
        foreach module [set ::${side}_modules] {
            if {[string first "$module." $name] == 0} { return $side }
        }
    }
    return ""
}

proc connection_side {inst} {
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
    if {$count == 0} { return "" }
    return [expr {$sum / $count > $::column_middle ? "east" : "west"}]
}

set moved_east 0
set moved_west 0
foreach pass {modules connections} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL"} { continue }
        set name [string map {\\ {}} [$inst getName]]
        set named [module_side $name]
        if {$pass eq "modules" && $named eq ""} { continue }
        if {$pass eq "connections" && $named ne ""} { continue }
        lassign [$inst getLocation] x y
        set width [$master getWidth]
        set center [expr {$x + $width / 2}]
        set here [expr {$center <= $column_west ? "west" : $center >= $column_east ? "east" : "column"}]
        set side [expr {$named ne "" ? $named : [connection_side $inst]}]
        if {$side eq "" || $side eq $here} { continue }
        if {$side eq "east"} {
            $inst setLocation $column_east $y
            incr moved_east
        } else {
            $inst setLocation [expr {$column_west - $width}] $y
            incr moved_west
        }
    }
}
puts "Column sides: $moved_east cells to the east edge, $moved_west to the west edge"
