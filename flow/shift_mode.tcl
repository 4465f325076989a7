# SHIFT MODE
# The functional mode holds scan_en at 0, which leaves the shift paths from
# scan_en and along the chains untimed. They join the session as a second
# mode at both corners, so that hold repair sees them too.
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach corner $::env(CORNERS) {
    define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
}
set_mode func
