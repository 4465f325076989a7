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
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { continue }
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set file [open $reports/summary.rpt a]
puts $file [format "Cells %d, of which SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_worst_slack -max -digits 1 > $reports/figures.rpt
report_worst_slack -min -digits 1 >> $reports/figures.rpt
