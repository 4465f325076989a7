read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }

# A corner's macro views are CORNER_MACRO_LIBS (FAST_MACRO_LIBS, say) where the
# level gives them, else MACRO_LIBS, as for the register file's one view.
proc corner_libraries {corner} {
    set name [string toupper $corner]_MACRO_LIBS
    set macros [expr {[info exists ::env($name)] ? $::env($name) : $::env(MACRO_LIBS)}]
    concat $::env([string toupper $corner]_LIBS) $macros
}

# A block's registers see its clock pin's arrival plus the max_clock_tree_path
# of its timing view, which the timer keeps to itself. It is read from the view
# of the session's first corner, at the given slew on the pin.
proc clock_tree_path {cell slew} {
    set corner slow
    if {[info exists ::env(CORNERS)]} {
        set corner [lindex $::env(CORNERS) 0]
    } elseif {[info exists ::env(CORNER)]} {
        set corner $::env(CORNER)
    }
    foreach lib [corner_libraries $corner] {
        if {[file extension $lib] ne ".lib"} { continue }
        set file [open $lib]
        set text [read $file]
        close $file
        if {![regexp [string map [list NAME $cell] {cell *\("?NAME"?\)}] $text]} { continue }
        set table {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\x7b\s*values\("([^"]*)"\)}
        set axis {lu_table_template\(NAME\) *\x7b[^\x7d]*index_1\("([^"]*)"\)}
        if {![regexp $table $text -> template values]
            || ![regexp [string map [list NAME $template] $axis] $text -> index]} {
            error "the view of $cell in $lib gives no clock tree path"
        }
        set slews [split $index ,]
        set delays [split $values ,]
        for {set point 1} {$point < [llength $slews] - 1 && $slew > [lindex $slews $point]} {incr point} {}
        set low [lindex $slews [expr {$point - 1}]]
        set share [expr {double($slew - $low) / ([lindex $slews $point] - $low)}]
        set first [lindex $delays [expr {$point - 1}]]
        return [expr {$first + $share * ([lindex $delays $point] - $first)}]
    }
    error "no timing view of $cell"
}

# A session times the slow corner, the one that CORNER names, or every corner
# of CORNERS (slow fast) together for hold repair.
if {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib [corner_libraries $corner] { read_liberty -corner $corner $lib }
    }
} else {
    set corner slow
    if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }
    foreach lib [corner_libraries $corner] { read_liberty $lib }
}

# Scan-less DFFHQx4 and the weakest sizes stay out of every repair, as in synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*_ASAP7_75t_SL}
