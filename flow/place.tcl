source flow/read_libraries.tcl
set design $::env(DESIGN)
source flow/settings_$design.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
# WIRE ESTIMATES
# Either the extraction rules foretell every wire or the platform's values
# stand (settings).
if {$estimate_by_rules} {
    set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
global_placement -density $place_density
foreach script $global_place_scripts { source $script }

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
# The timing-driven placement buffers the scan enable by itself, and the
# top's clock gates then followed the enable's buffers into the west strip,
# away from their registers. The level may hold the enable unbuffered there.
set scan_enable_nets {}
if {$place_hold_scan_enable} {
    foreach inst [$block getInsts] {
        set scan_enable [$inst findITerm SE]
        if {$scan_enable ne "NULL" && [$scan_enable getNet] ne "NULL"} { lappend scan_enable_nets [[$scan_enable getNet] getName] }
    }
    set scan_enable_nets [get_nets [lsort -unique $scan_enable_nets]]
    set_dont_touch $scan_enable_nets
}
global_placement -incremental -timing_driven -density $place_density
if {$place_hold_scan_enable} { unset_dont_touch $scan_enable_nets }
foreach script $global_place_scripts { source $script }
estimate_parasitics -placement
# The scan enable reaches every flop, and its tree is built here although the
# functional mode holds it constant.
repair_design -case_ports
# Scripts of the level's own, such as rebuilding wires that repair must not
# buffer. Held before the timing-driven placement, such wires left the top's
# placement 0.8 ns worse; left to timing repair, they ended it early.
foreach script $place_scripts { source $script }
# Timing repair would take out a port buffer that costs time, and every
# switching port must keep one; the setting stays with the database for the
# later stages.
if {$place_repair_timing} {
    set_opt_config -keep_port_buffers 1 {*}$place_repair_options
    repair_timing -setup -setup_margin $setup_margin
}
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
source flow/reports.tcl

write_db $::env(STAGE_DIR)/$design.odb
write_def $::env(STAGE_DIR)/$design.def
