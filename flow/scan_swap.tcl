# SCAN FLOPS
# Every rising-edge flop becomes the scan flop of the same drive and threshold,
# except the stages of the synchronizers, which stay plain so that no chain
# passes through a crossing. Both flops have only QN, so the data polarity is
# unchanged. SE goes to scan_en here, and SI is joined when the chains are
# stitched after the first placement.
set block [ord::get_db_block]
set db [ord::get_db]
set synchronizers {}
set file [open $::env(MODULES)]
foreach {module instance} [read $file] {
    if {$module in {lce_sync lce_reset_sync}} { lappend synchronizers $instance }
}
close $file
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} [$master getName] -> drive vt]} { continue }
    set name [$inst getName]
    set in_synchronizer 0
    foreach prefix $synchronizers {
        if {[string first "$prefix." [string map {\\ {}} $name]] == 0} { set in_synchronizer 1 }
    }
    if {$in_synchronizer} {
        incr kept
        continue
    }
    # The scan flop has two more pins, so it replaces the flop under the same
    # name and in the same fence.
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} { $group addInst $scan_flop }
    incr swapped
}
puts "Scan swap: $swapped flops swapped, $kept synchronizer stages kept"

# CLOCK GATES
# Synthesis ties the test enable of the clock gates that it infers low. Every
# gate takes scan_en there instead, so that shift mode clocks every flop. Tie
# cells left without a load go.
set tied {}
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    incr gates
    if {$net eq $scan_enable} { continue }
    if {$net ne "NULL"} {
        $test_enable disconnect
        if {$net ni $tied} { lappend tied $net }
    }
    $test_enable connect $scan_enable
}
set ties 0
foreach net $tied {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} { continue }
    foreach driver $drivers {
        if {![string match TIE* [[$driver getMaster] getName]]} { error "[$driver getName] drove the test enable of a clock gate" }
        odb::dbInst_destroy $driver
        incr ties
    }
    odb::dbNet_destroy $net
}
puts "Scan swap: $gates clock gates on scan_en, $ties tie cells removed"
