# CLOCK ARRIVALS
# Arrivals are late ones at the slowest corner of the session. Port registers
# are those that take a data input or drive a data output, with scan, clock
# and reset ports left out. A block's registers see the arrival at its clock
# pin plus the clock tree path of its timing view.
proc arrival_summary {pins} {
    set arrivals [lsort -real [lmap pin $pins { get_property $pin arrival_max_rise }]]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    format "%6d registers, %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" [llength $arrivals] \
        [lindex $arrivals 0] [lindex $arrivals end] $mean [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|.*rst_n$)} [get_name $port]]} { lappend data_inputs $port }
}
set data_outputs {}
foreach port [all_outputs] {
    if {![regexp {^scan_} [get_name $port]]} { lappend data_outputs $port }
}
set port_registers {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only] [get_fanin -to $data_outputs -startpoints_only]] {
    if {[get_property $pin is_port]} { continue }
    set inst [get_property $pin instance]
    if {[get_property $inst is_macro]} { continue }
    dict set port_registers [get_full_name $inst] 1
}
set file [open $::env(STAGE_DIR)/clock.rpt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    set at_ports {}
    set blocks {}
    foreach pin [all_registers -clock $name -clock_pins] {
        set inst [get_property $pin instance]
        if {[get_property $inst is_macro]} {
            lappend blocks $pin
            continue
        }
        if {[get_property $inst is_clock_gate]} { continue }
        lappend registers $pin
        if {[dict exists $port_registers [get_full_name $inst]]} { lappend at_ports $pin }
    }
    puts $file "Clock $name"
    puts $file "  all registers  [arrival_summary $registers]"
    if {[llength $at_ports]} { puts $file "  port registers [arrival_summary $at_ports]" }
    foreach pin $blocks {
        set cell [get_property [get_property $pin instance] ref_name]
        set insertion [clock_tree_path $cell [get_property $pin slew_max_rise]]
        set arrival [get_property $pin arrival_max_rise]
        puts $file [format "  %-22s %.1f ps at the pin, %.1f ps inside, %.1f ps in all" [get_full_name $pin] \
            $arrival $insertion [expr {$arrival + $insertion}]]
    }
}
close $file
