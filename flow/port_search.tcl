# Times single path searches from or to one port of the routed top (slices by
# their timing views, the top's own SPEF, one mode at the slow corner), each
# of SAMPLES ports spread over the inputs and as many over the outputs. Not a
# check: it measures how long such a search takes on this layout, beside a
# sign-off step that makes one for each port.
source flow/read_libraries.tcl
set out $::env(OUT_DIR)
foreach name {TOP_NETLIST TOP_SPEF SDC_FILE} {
    if {![file isfile $::env($name)]} { error "$name: no file $::env($name)" }
}
set samples $::env(SAMPLES)

read_verilog $::env(TOP_NETLIST)
link_design chintz_lce
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# A full update first, so that each timed search starts from timed arrivals.
report_wns

set report [open $out/port_search.rpt w]
set clocks [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach {way option direction} {input -from input output -to output} {
    set ports [lsort [lmap port [get_ports -filter "direction == $direction" *] {
        set name [get_full_name $port]
        if {$name in $clocks} { continue }
        set name
    }]]
    set step [expr {max(1, [llength $ports] / $samples)}]
    set worst 0
    set count 0
    for {set at 0} {$at < [llength $ports] && $count < $samples} {incr at $step} {
        set port [lindex $ports $at]
        set before [clock milliseconds]
        set paths [find_timing_paths $option [get_ports $port] -path_delay min_max]
        set took [expr {[clock milliseconds] - $before}]
        puts $report "$way $port [llength $paths] paths $took ms"
        set worst [expr {max($worst, $took)}]
        incr count
    }
    if {$count == 0} { error "no $way port was searched" }
    puts $report "$way ports [llength $ports], $count searched, slowest $worst ms"
}
close $report
