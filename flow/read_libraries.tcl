read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }

# A session times the slow corner, the one that CORNER names, or every corner
# of CORNERS (slow fast) together for hold repair.
if {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] { read_liberty -corner $corner $lib }
    }
} else {
    set libraries $::env(SLOW_LIBS)
    if {[info exists ::env(CORNER)]} { set libraries $::env([string toupper $::env(CORNER)]_LIBS) }
    foreach lib [concat $libraries $::env(MACRO_LIBS)] { read_liberty $lib }
}

# Scan-less DFFHQx4 and the weakest sizes stay out of every repair, as in synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*_ASAP7_75t_SL}
