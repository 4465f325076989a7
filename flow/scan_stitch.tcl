# SCAN CHAINS
# Chains are stitched by location once the first placement has spread the
# flops. Each clock domain gets its own chains, so no chain crosses a clock.
# The flops of a domain are split into bands of equal count by height, one
# band a chain, and a chain runs east along the lower half of its band and back
# west along the upper half, so that it starts and ends beside the scan pins.
# SDFH has only QN, so each chain inverts at every flop.
set block [ord::get_db_block]

proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set through [[$driver getInst] findITerm CLK]
        if {$through eq "NULL"} { set through [[$driver getInst] findITerm A] }
        if {$through eq "NULL"} { return "" }
        set net [$through getNet]
    }
    return ""
}

proc remove_undriven_load {net} {
    # A scan output was tied low until it was stitched: remove the tie cells and
    # buffers that now drive nothing.
    if {[llength [$net getBTerms]]} { return }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_undriven_load $input }
    }
    odb::dbNet_destroy $net
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $scan_chains $source]} { error "scan flop [$inst getName] is clocked from '$source', which has no chains" }
    lassign [$inst getLocation] x y
    dict lappend domains $source [list $x $y $inst]
}

# With a scan stripe set, as at the top, a band's flops west of the split run
# up the band in stripes of that height, each stripe the other way along x,
# and those east of it run back down. The chain then crosses the slice column
# only once each way, and no link between neighbours is longer than a stripe.
# Links that cross the band's height, as in the plain order, pulled registers
# of the link side into the west strip at timing-driven placement.
if {[info exists scan_stripe]} {
    set scan_stripe [ord::microns_to_dbu $scan_stripe]
    set centres {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {![llength $centres]} { error "a scan stripe needs the blocks' column to split at" }
    set scan_split [expr {[tcl::mathop::+ {*}$centres] / [llength $centres]}]
}
proc serpentine {members split stripe} {
    set bottom [tcl::mathfunc::min {*}[lmap entry $members { lindex $entry 1 }]]
    set stripes {}
    foreach entry $members {
        lassign $entry x y
        set side [expr {$x < $split ? "west" : "east"}]
        dict lappend stripes $side [expr {($y - $bottom) / $stripe}] $entry
    }
    set order {}
    foreach side {west east} {
        if {![dict exists $stripes $side]} { continue }
        set rows {}
        foreach {row entry} [dict get $stripes $side] { dict lappend rows $row $entry }
        set numbers [lsort -integer [dict keys $rows]]
        if {$side eq "east"} { set numbers [lreverse $numbers] }
        foreach row $numbers {
            set rising [expr {($row % 2 == 0) == ($side eq "west")}]
            set entries [lsort -integer -index 0 [dict get $rows $row]]
            if {!$rising} { set entries [lreverse $entries] }
            set order [concat $order $entries]
        }
    }
    return $order
}

set stitched 0
dict for {source flops} $domains {
    set chains [dict get $scan_chains $source]
    set count [llength $chains]
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set chain_ends [lsort -integer -index 1 [lmap chain $chains {
        list $chain [lindex [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] 2]
    }]]
    for {set band 0} {$band < $count} {incr band} {
        set chain [lindex $chain_ends $band 0]
        set members [lrange $flops [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
        if {[info exists scan_stripe]} {
            set order [serpentine $members $scan_split $scan_stripe]
        } else {
            set middle [expr {[llength $members] / 2}]
            set order [concat [lsort -integer -index 0 [lrange $members 0 [expr {$middle - 1}]]] \
                              [lsort -integer -decreasing -index 0 [lrange $members $middle end]]]
        }

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        foreach entry $order {
            set inst [lindex $entry 2]
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $net
            }
        }

        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $net
        if {$tied ne "NULL"} { remove_undriven_load $tied }
        puts "Scan chain $chain on $source: [llength $order] flops"
        incr stitched [llength $order]
    }
}
# PARTITION CHAINS
# A hardened slice brings four chains of its own. Its scan inputs are joined
# in the netlist, and its scan outputs go to the top's outputs 4s to 4s+3.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm "scan_out\[0\]"] eq "NULL"} { continue }
    regexp {(\d+)\D*$} [$inst getName] -> number
    for {set chain 0} {$chain < 4} {incr chain} {
        set port [$block findBTerm "scan_out\[[expr {4 * $number + $chain}]\]"]
        set tied [$port getNet]
        set output [$inst findITerm "scan_out\[$chain\]"]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_out_$chain"]
            $output connect $net
        }
        $port disconnect
        $port connect $net
        if {$tied ne "NULL"} { remove_undriven_load $tied }
    }
    puts "Scan chains of [$inst getName] on scan_out [expr {4 * $number}] to [expr {4 * $number + 3}]"
}

puts "Scan stitch: $stitched flops in [llength [concat {*}[dict values $scan_chains]]] chains"
