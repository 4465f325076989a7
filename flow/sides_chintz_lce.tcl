# SIDES OF THE COLUMN
# Global placement starts every cell near the die's middle, over the slice
# column, and spreads them out to either side, so some cells of the packer
# and the unpacker end in the west strip, and some cells stay over a slice or
# in a station gap outside their fence, where legalization would take them to
# the nearest free site, often across the column. Cells named for a module
# of one strip go to the column edge on that strip's side (the longest of
# the patterns that match decides), every other cell on the wrong side goes
# to the edge on the side of most of its connections, scan pins aside, and
# placement goes on from there.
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
    set side ""
    set longest 0
    foreach strip {east west} {
        foreach pattern [set ::${strip}_modules] {
            if {[string match $pattern $name] && [string length $pattern] > $longest} {
                set side $strip
                set longest [string length $pattern]
            }
        }
    }
    return $side
}

proc connection_side {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 100} { continue }
        if {[[$iterm getMTerm] getName] in {SE SI}} { continue }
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
proc move_to {inst side} {
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x y
    if {$side eq "east"} {
        $inst setLocation $::column_east $y
        incr ::moved_east
    } else {
        $inst setLocation [expr {$::column_west - $width}] $y
        incr ::moved_west
    }
}

proc here {inst} {
    lassign [$inst getLocation] x y
    set center [expr {$x + [[$inst getMaster] getWidth] / 2}]
    return [expr {$center <= $::column_west ? "west" : $center >= $::column_east ? "east" : "column"}]
}

# Named cells first, then the cells between them, round by round, since a
# cell of a chain of logic follows its neighbours only once they have moved.
set unnamed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL"} { continue }
    set side [module_side [string map {\\ {}} [$inst getName]]]
    if {$side eq ""} {
        lappend unnamed $inst
    } elseif {$side ne [here $inst]} {
        move_to $inst $side
    }
}
for {set round 1} {$round <= 10} {incr round} {
    set before [expr {$moved_east + $moved_west}]
    foreach inst $unnamed {
        set side [connection_side $inst]
        if {$side ne "" && $side ne [here $inst]} { move_to $inst $side }
    }
    if {$moved_east + $moved_west == $before} { break }
}
puts "Column sides: $moved_east cells to the east edge, $moved_west to the west edge, in $round rounds"
