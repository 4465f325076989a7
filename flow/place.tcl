source flow/read_libraries.tcl
set design $::env(DESIGN)
source flow/settings_$design.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
global_placement -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS
# Every port that switches gets a buffer of its own. A port buffer joins the
# fence of the cells it serves, so that the channel's buffers stay with their
# stations rather than beside pins that stand over a slice.
buffer_ports
set block [ord::get_db_block]
# buffer_ports passes over inputs under case analysis, so the scan controls get
# theirs by hand.
foreach port {scan_en scan_mode} {
    if {[$block findBTerm $port] ne "NULL"} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port -buffer_name ${port}_input -net_name ${port}_buffered
    }
}
foreach bterm [$block getBTerms] {
    set port_net [$bterm getNet]
    if {$port_net eq "NULL" || [$port_net isSpecial]} { continue }
    foreach iterm [$port_net getITerms] {
        set buffer [$iterm getInst]
        if {![string match {BUF*} [[$buffer getMaster] getName]] || [$buffer getGroup] ne "NULL"} { continue }
        foreach pin [$buffer getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || $net eq $port_net || [$net isSpecial]} { continue }
            foreach peer [$net getITerms] {
                set group [[$peer getInst] getGroup]
                if {$group ne "NULL"} {
                    $group addInst $buffer
                    break
                }
            }
        }
    }
}

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
# The scan enable reaches every flop, and its tree is built here although the
# functional mode holds it constant.
repair_design -case_ports
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set reports $::env(STAGE_DIR)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.rpt
report_wns -digits 1 > $reports/summary.rpt
report_tns -digits 1 >> $reports/summary.rpt
report_wns -min -digits 1 >> $reports/summary.rpt
report_tns -min -digits 1 >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} { continue }
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set file [open $reports/summary.rpt a]
puts $file [format "Cells %d, of which SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

write_db $reports/$design.odb
write_def $reports/$design.def
