# FLOORPLAN
# The trunk follows the slice column, so the column's edges and the two wide
# gaps are read from the placed slices.
proc microns {value} { ord::dbu_to_microns $value }
set slice_insts {}
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lce_slice"} { continue }
    lappend slice_insts $inst
    set box [$inst getBBox]
    lappend spans [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set spans [lsort -real -index 1 $spans]
set column_west [lindex $spans 0 0]
set column_east [lindex $spans 0 2]
set gaps {}
for {set index 0} {$index < [llength $spans] - 1} {incr index} {
    set bottom [lindex $spans $index 3]
    set top [lindex $spans [expr {$index + 1}] 1]
    if {$top - $bottom > 5} { lappend gaps [list $bottom $top] }
}
if {[llength $gaps] != 2} { error "found [llength $gaps] station gaps, not 2" }
lassign $gaps gap_b gap_a
set gap_a_y [expr {([lindex $gap_a 0] + [lindex $gap_a 1]) / 2}]
set gap_b_y [expr {([lindex $gap_b 0] + [lindex $gap_b 1]) / 2}]
set middle [expr {[microns [[$block getDieArea] yMax]] / 2.0}]
set trunk_x [expr {$column_west - $trunk_offset}]

# SINKS
# Every clock pin of clk goes to the region where it stands. The registers in
# a station's fence make up the station's region, and other cells in a gap go
# to the nearer strip's quarter. A clock gate goes to the region of most of its
# registers, because the tree builder moves it beside them. The slices are
# taken off the net and joined to the trunk last.
proc region_at {inst} {
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
        set box [lindex [[$group getRegion] getBoundaries] 0]
        set bottom [ord::dbu_to_microns [$box yMin]]
        if {$bottom >= [lindex $::gap_a 0] - 1 && $bottom < [lindex $::gap_a 1]} { return station_a }
        if {$bottom >= [lindex $::gap_b 0] - 1 && $bottom < [lindex $::gap_b 1]} { return station_b }
    }
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set half [expr {$y >= $::middle ? "north" : "south"}]
    if {$x < $::column_west} { return west_$half }
    if {$x >= $::column_east} { return east_$half }
    set in_gap 0
    foreach gap [list $::gap_a $::gap_b] {
        if {$y >= [lindex $gap 0] && $y < [lindex $gap 1]} { set in_gap 1 }
    }
    if {!$in_gap} { error "a clock pin of [$inst getName] stands over the slice column at $x $y" }
    return [expr {$x < ($::column_west + $::column_east) / 2 ? "west_$half" : "east_$half"}]
}
set clock_net [[$block findBTerm clk] getNet]
set regions {west_north {} west_south {} east_north {} east_south {} station_a {} station_b {}}
set slice_pins {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend slice_pins $iterm
        continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set votes {}
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$load isOutputSignal]} { continue }
            dict incr votes [region_at [$load getInst]]
        }
        if {![dict size $votes]} { error "clock gate [$inst getName] gates nothing" }
        set region [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    } else {
        set region [region_at $inst]
    }
    dict lappend regions $region [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
}
foreach iterm $slice_pins { $iterm disconnect }
dict for {region pins} $regions { puts "Clock region $region: [llength $pins] pins" }

# CLOCK BUFFERS
# Buffers that land in a station gap join the station's group, since its
# region keeps other cells out.
set gap_groups {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} { continue }
    foreach box [$region getBoundaries] { lappend gap_groups [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
proc clock_buffer {name cell loads x y} {
    set block [ord::get_db_block]
    set made [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name -net_name $name -location [list $x $y]]
    set inst [$block findInst [get_full_name $made]]
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    foreach entry $::gap_groups {
        lassign $entry group x_min y_min x_max y_max
        if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} { $group addInst $inst }
    }
    return $inst
}
proc input_of {inst} { get_pins "[$inst getName]/A" }
proc output_net {inst} { [$inst findITerm Y] getNet }
proc place_of {inst} {
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Drives the given buffers from a buffer at (x, y), fed over a wire from
# (from_x, from_y) with a repeater at least every $trunk_segment um. Returns
# the repeater nearest the feed.
proc clock_line {name loads x y from_x from_y} {
    set steps [expr {max(1, int(ceil((abs($from_x - $x) + abs($from_y - $y)) / $::trunk_segment)))}]
    set pins [lmap inst $loads { input_of $inst }]
    for {set step 0} {$step < $steps} {incr step} {
        set share [expr {double($step) / $steps}]
        set repeater [clock_buffer ${name}_$step $::trunk_buffer $pins \
            [expr {$x + $share * ($from_x - $x)}] [expr {$y + $share * ($from_y - $y)}]]
        set pins [list [input_of $repeater]]
    }
    return $repeater
}

# STATION LEAVES
# The stations' registers line the gaps, where the tree builder finds no room.
# They are taken in runs along x, each run under a leaf buffer at its middle,
# and the leaves of each half of the gap under a driver.
proc mean_place {pins} {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [place_of [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}
set taps {}
foreach station {station_a station_b} {
    set sorted [lsort -real -index 0 [lmap pin [dict get $regions $station] {
        list [lindex [mean_place [list $pin]] 0] $pin
    }]]
    set leaves {}
    for {set first 0} {$first < [llength $sorted]} {incr first $station_leaf_size} {
        set run [lmap entry [lrange $sorted $first [expr {$first + $station_leaf_size - 1}]] { lindex $entry 1 }]
        lassign [mean_place $run] x y
        lappend leaves [clock_buffer ${station}_leaf $station_leaf_buffer $run $x $y]
    }
    set half [expr {([llength $leaves] + 1) / 2}]
    foreach side {west east} part [list [lrange $leaves 0 [expr {$half - 1}]] [lrange $leaves $half end]] {
        set x 0
        foreach leaf $part { set x [expr {$x + [lindex [place_of $leaf] 0]}] }
        set y [lindex [place_of [lindex $part 0]] 1]
        set driver [clock_buffer ${station}_$side $trunk_buffer [lmap leaf $part { input_of $leaf }] \
            [expr {$x / [llength $part]}] $y]
        dict set taps ${station}_$side $driver
    }
}

# TAPS
# The strips are cut at the die's middle. Each quarter's tap stands at the
# mean place of its clock pins, and the tree builder grows its tree from there.
foreach region {west_north west_south east_north east_south} {
    lassign [mean_place [dict get $regions $region]] x y
    dict set taps $region [clock_buffer $region $trunk_buffer [dict get $regions $region] $x $y]
}

# TRUNK
# The trunk runs north and south in the west strip beside the column and
# branches east through each station gap to its half of the east strip. A
# repeater in the middle of the gap feeds the station and the east tap.
set column_middle [expr {($column_west + $column_east) / 2}]
foreach side {a b} gap_y [list $gap_a_y $gap_b_y] half {north south} {
    set loads [list [dict get $taps station_${side}_west] [dict get $taps station_${side}_east] [dict get $taps east_$half]]
    set gap [clock_line gap_${side} $loads $column_middle $gap_y $trunk_x $gap_y]
    set branch($side) [clock_line branch_$side [list $gap [dict get $taps west_$half]] $trunk_x $gap_y $trunk_x $middle]
}
set root [clock_line trunk [list $branch(a) $branch(b)] $trunk_x $middle 0 $middle]
puts "Clock trunk from [$root getName] at [place_of $root]"

# TREES BELOW THE TAPS
# Each strip tap is the source of a clock of its own while the tree builder
# runs, so that it grows a tree behind every clock gate and leaves the trunk
# alone. The constraints are read again afterwards.
set strip_taps {west_north west_south east_north east_south}
delete_clock [get_clocks clk]
foreach region $strip_taps {
    create_clock -name $region -period 740.7 [get_pins "[[dict get $taps $region] getName]/Y"]
}
clock_tree_synthesis -max_skew $cts_max_skew -no_timing
# The trees below the taps came out up to 150 ps apart between their gated and
# free branches, so each is evened out while its tap is still its source.
repair_clock_tree -max_skew $cts_max_skew -no_timing -judge_by skew -rounds 4
foreach region $strip_taps { delete_clock [get_clocks $region] }
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE
# Every tap is delayed to the latest one by buffers in front of it. A tap's
# arrival is the mean over the register clock pins below it. The first buffer
# takes the long input wire off the tap and adds less than the others, so the
# second one shows what a buffer adds there, and the rest are counted from it.
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set sinks [concat $sinks [tree_sinks [output_net $inst]]]
        } elseif {[string match ICG* $master]} {
            set sinks [concat $sinks [tree_sinks [[$inst findITerm GCLK] getNet]]]
        } else {
            lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $sinks
}
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    expr {$sum / [llength $pins]}
}
proc delay_clock {inst count} {
    lassign [place_of $inst] x y
    set load [input_of $inst]
    for {set step 0} {$step < $count} {incr step} {
        set load [input_of [clock_buffer clock_delay $::clock_delay_buffer [list $load] $x $y]]
    }
    estimate_parasitics -placement
}
proc delay_to {inst pins target} {
    set step $::clock_delay_estimate
    set count 0
    for {set round 0} {$round < 6} {incr round} {
        set arrival [mean_arrival $pins]
        if {$target - $arrival < $step / 2} { break }
        set more [expr {$round < 2 ? 1 : max(1, int(($target - $arrival) / $step))}]
        delay_clock $inst $more
        incr count $more
        set step [expr {max(2.0, ([mean_arrival $pins] - $arrival) / $more)}]
    }
    return $count
}
set tap_sinks {}
set arrivals {}
dict for {tap inst} $taps {
    dict set tap_sinks $tap [tree_sinks [output_net $inst]]
    dict set arrivals $tap [mean_arrival [dict get $tap_sinks $tap]]
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
dict for {tap inst} $taps {
    set count [delay_to $inst [dict get $tap_sinks $tap] $latest]
    puts [format "Clock tap %s: %.1f ps, %d delay buffers, %.1f ps" $tap [dict get $arrivals $tap] $count \
        [mean_arrival [dict get $tap_sinks $tap]]]
}
set clock_arrival [mean_arrival [concat {*}[dict values $tap_sinks]]]

# SLICES
# Each slice pin gets a driver beside it, fed from the nearest trunk repeater,
# and delay buffers until the arrival at the pin and the slice's own insertion
# delay come to the mean arrival of the top's registers.
set trunk_nets {}
foreach inst [$block getInsts] {
    if {[regexp {^(trunk|branch_[ab])_} [$inst getName]]} { lappend trunk_nets [output_net $inst] }
}
foreach iterm $slice_pins {
    set slice [$iterm getInst]
    set pin [get_pins "[$slice getName]/clk"]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [microns $pin_x]
    set pin_y [microns $pin_y]
    set nearest ""
    foreach net $trunk_nets {
        lassign [place_of [[$net getFirstOutput] getInst]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $net $distance] }
    }
    $iterm connect [lindex $nearest 0]
    set driver [clock_buffer slice_clock $slice_clock_buffer [list $pin] [expr {$pin_x - 1}] $pin_y]
    estimate_parasitics -placement
    set insertion [clock_tree_path lce_slice [get_property $pin slew_max_rise]]
    delay_to $driver [list $pin] [expr {$clock_arrival - $insertion}]
    set arrival [get_property $pin arrival_max_rise]
    puts [format "Slice clock of %s from %s: %.1f ps at the pin, %.1f ps inside, %.1f ps against %.1f ps" \
        [$slice getName] [[lindex $nearest 0] getName] $arrival $insertion [expr {$arrival + $insertion}] $clock_arrival]
}
detailed_placement
estimate_parasitics -placement

# HELD CLOCK TREE
# Repair at global routing took the trunk's and the gates' long nets for
# signal wires and put weak buffers into them, up to 360 ps late in all, and
# setup repair sized tree buffers down for area, which left the registers
# behind some clock gates 130 ps late. Every net and cell from the clock pin
# to the registers and slices is held.
proc hold_clock_nets {net} {
    if {[$net isDoNotTouch]} { return 0 }
    $net setDoNotTouch 1
    set count 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set next [output_net $inst]
        } elseif {[string match ICG* $master]} {
            set next [[$inst findITerm GCLK] getNet]
        } else {
            continue
        }
        $inst setDoNotTouch 1
        if {$next ne "NULL"} { incr count [hold_clock_nets $next] }
    }
    return $count
}
puts "Clock nets held: [hold_clock_nets $clock_net]"
