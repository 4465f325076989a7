# SETTINGS
set design $::env(DESIGN)
set out_dir $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# Low threshold first, since the first file sets the units; macros last.
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
# DFFHQx4 has no scan twin, so every register must map to a flop that the scan swap can replace.
# Clock gates stay low threshold.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*_ASAP7_75t_SL}

# DESIGN RULES
# Registers keep their names and polarity so that the equivalence and
# register checks can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CLOCK GATING
# Register enables become the library's clock gates wherever their sets are
# large enough to pay. Their test enables are tied low here and moved to
# scan_en by the scan swap.
set_clock_gating

# RTL
# Synchronizers and channel stations stay modules of their own, so that no
# logic joins the synchronizer stages, and the layout finds both by instance.
# Only modules that the level instantiates can be kept.
set kept_modules {lce_sync lce_reset_sync lce_chan_station}
set sources ""
foreach file $::env(RTL_FILES) {
    set channel [open $file]
    append sources [read $channel]
    close $channel
}
foreach module $kept_modules {
    if {[regexp "\\m$module\\s+\\w+\\s*\\(" $sources]} { set_keep_hierarchy $module }
}
set_memory_limit 200000
set_reset_inputs $::env(RESETS)
foreach box $::env(BLACKBOXES) { read_rtl -blackbox $box }
read_rtl -top $design {*}$::env(RTL_FILES)
link_design $design
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
set modules [open $out_dir/modules.txt w]
foreach module $kept_modules {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $module" *] {
        puts $modules "$module [get_full_name $cell]"
    }
}
close $modules

# SYNTHESIS
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist -flat $out_dir/$design.v
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
report_wns >> $out_dir/timing.rpt
report_tns >> $out_dir/timing.rpt
