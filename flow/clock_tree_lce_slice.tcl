# BANK CLOCKS
# The tree builder would put the banks on a macro tree of their own, clocked
# well before the registers around them. Their clock pins are taken off the
# tree here and joined to the register tree once it is built.
set bank_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {rclk wclk}} { continue }
        dict lappend bank_clocks [$inst getName] [list $iterm [$net getName]]
        $iterm disconnect
    }
}

# CLOCK TREE
clock_tree_synthesis -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# BANKS ON THE REGISTER TREE
# A bank hangs on the branch of its nearest register among those whose clock
# comes from the bank's old net through tree buffers and an even number of
# inverters, so never from behind a further clock gate.
proc tree_root {net} {
    set inverted 0
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { break }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} { break }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        if {[string match INV* $master]} { set inverted [expr {!$inverted}] }
        set net [$input getNet]
    }
    return [expr {$inverted ? "" : [$net getName]}]
}
set leaves {}
set leaf_roots {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} { continue }
    set net [$clock getNet]
    if {![dict exists $leaf_roots [$net getName]]} { dict set leaf_roots [$net getName] [tree_root $net] }
    lassign [$inst getLocation] x y
    dict lappend leaves [dict get $leaf_roots [$net getName]] [list $x $y $net $clock]
}

# A bank clock pin loads 25 fF, several times a leaf's registers, so each
# bank gets a buffer of its own. The buffer is driven from the net, at or above
# the leaf buffer's input, whose arrival at the bank comes nearest to
# $bank_clock_lead ahead of the nearest register. Clocking the banks early
# costs the register-to-bank paths, which have over 100 ps to spare, and gives
# the bank inputs the hold time that they would else take in buffers at the
# crowded pin edge, and the read paths, the slice's longest, more time.
estimate_parasitics -placement
set index 0
dict for {bank entries} $bank_clocks {
    set root [lindex $entries 0 1]
    if {![dict exists $leaves $root]} { error "no register hangs on $root, the clock of $bank" }
    set pins [lmap entry $entries { lindex $entry 0 }]
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf [dict get $leaves $root] {
        lassign $leaf x y net register
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net $register] }
    }
    lassign $best distance leaf_net register
    foreach pin $pins { $pin connect $leaf_net }
    set name bank_clock_$index
    set loads [lmap pin $pins { get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]" }]
    set made [insert_buffer -buffer_cell $bank_clock_buffer -load_pins $loads -buffer_name $name -net_name $name \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]]
    set input [[$block findInst [get_full_name $made]] findITerm A]
    set reference [get_pins "[[$register getInst] getName]/CLK"]

    # Tap nets from the leaf upwards through the tree's buffers.
    set taps {}
    set net $leaf_net
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { break }
        set net [[[$driver getInst] findITerm A] getNet]
        lappend taps $net
    }
    set chosen ""
    foreach tap $taps {
        $input disconnect
        $input connect $tap
        estimate_parasitics -placement
        set lead [expr {[get_property $reference arrival_max_rise] - [get_property [lindex $loads 0] arrival_max_rise]}]
        if {$chosen eq "" || abs($lead - $bank_clock_lead) < abs([lindex $chosen 1] - $bank_clock_lead)} {
            set chosen [list $tap $lead]
        }
    }
    if {$chosen eq ""} { error "the leaf of $bank has no tree buffer to tap" }
    $input disconnect
    $input connect [lindex $chosen 0]
    puts [format "Bank clock of %s from %s, %.1f ps ahead of %s, %.1f um away" $bank [[lindex $chosen 0] getName] \
        [lindex $chosen 1] [get_full_name $reference] [ord::dbu_to_microns $distance]]
    incr index
}
estimate_parasitics -placement
