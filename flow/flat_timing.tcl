source flow/read_libraries.tcl
set out $::env(OUT_DIR)
set view $::env(VIEW)
foreach name {TOP_NETLIST TOP_SPEF SDC_FILE} {
    if {![file isfile $::env($name)]} { error "$name: no file $::env($name)" }
}

# NETLISTS
# The flat view links the slice's routed netlist under every slice instance.
# The top's own view takes the slice as a block, by its timing view.
if {$view eq "flat"} {
    foreach name {SLICE_NETLIST SLICE_SPEF} {
        if {![file isfile $::env($name)]} { error "$name: no file $::env($name)" }
    }
    read_verilog $::env(SLICE_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design -hier chintz_lce

# PARASITICS
read_spef $::env(TOP_SPEF)
# In the flat view the slices are the design's only hierarchical instances,
# each linked to a copy of the slice's module named after it.
if {$view eq "flat"} {
    set slices [get_cells -hierarchical -filter "is_hierarchical == 1" *]
} else {
    set slices [get_cells -filter "ref_name == lce_slice" *]
}
set others [lsearch -all -inline -not -regexp [lmap slice $slices { get_property $slice ref_name }] {^lce_slice}]
if {[llength $slices] != 8 || [llength $others]} { error "found [llength $slices] slice instances and $others, not 8 slices" }
if {$view eq "flat"} {
    foreach slice $slices { read_spef -path [get_full_name $slice] $::env(SLICE_SPEF) }
}

# CONSTRAINTS
# Read after the parasitics, so that the port budgets count from the register
# nearest the extracted tree's mean arrival, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# The slice's constraints derate the register file, which has only a typical
# view, by 10%. The top's constraints do not name it, so the flat view adds it.
if {$view eq "flat"} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
}

report_parasitic_annotation -report_unannotated > $out/annotation.rpt

# A driver whose net has no load, such as a spare output of a half adder, has
# no parasitics in a SPEF and is not counted. Its fanout is read one pin level
# on, leaving out the driver's own cell, through which an adder's carry output
# reaches its sum output.
proc has_loads {pin} {
    set own [expr {[get_property $pin is_port] ? "" : [get_full_name [get_property $pin instance]]}]
    foreach load [get_fanout -from $pin -pin_levels 1] {
        if {[get_full_name $load] eq [get_full_name $pin]} { continue }
        if {[get_property $load is_port] || [get_full_name [get_property $load instance]] ne $own} { return 1 }
    }
    return 0
}
set loaded 0
set file [open $out/annotation.rpt]
foreach line [split [read $file] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} { continue }
    set pin [get_ports -quiet $name]
    if {![llength $pin]} { set pin [get_pins -quiet $name] }
    if {[llength $pin] != 1} { error "the annotation report names no port or pin '$name'" }
    if {[has_loads $pin]} { incr loaded }
}
close $file
set file [open $out/annotation.rpt a]
puts $file "Found $loaded unannotated drivers with loads."
close $file

# REPORTS
report_wns -digits 1 > $out/summary.rpt
report_tns -digits 1 >> $out/summary.rpt
report_wns -min -digits 1 >> $out/summary.rpt
report_tns -min -digits 1 >> $out/summary.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.rpt
set ::env(STAGE_DIR) $out
source flow/clock_report.tcl
