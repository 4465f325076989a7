# A trial of the top's supply grid on a routed layout: the grid is taken off
# and drawn again by flow/pdn_chintz_lce.tcl with the M7 straps at another
# pitch (M7_PITCH, um), and the layout is written as a DEF for the static
# drop check. The signal wiring is left as it was, so the DEF serves the drop
# analysis only; it is no layout.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no supply net $name" }
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}

set file [open flow/pdn_chintz_lce.tcl]
set grid [read $file]
close $file
set strap {(-layer M7 -width [0-9.]+ -pitch )[0-9.]+ }
if {[regsub -all $strap $grid "\\1$::env(M7_PITCH) " grid] != 1} {
    error "flow/pdn_chintz_lce.tcl has not one M7 strap line"
}
eval $grid

write_def $::env(OUTPUT_DEF)
