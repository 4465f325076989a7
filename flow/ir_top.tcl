# STATIC DROP AT THE TOP, WITH EACH BLOCK'S CURRENT ALONG ITS SUPPLY PINS
# Run by scripts/check_ir.py, which writes the block LEF with its supply pins
# cut into pieces and the data file. The environment gives LEFS, DEF, NET,
# DATA and OUT. The data file sets:
#   ir_volts        supply of the power net
#   ir_ohms         sheet resistance of each routing layer and resistance of
#                   one cut of each via layer, in ohms
#   ir_power_file   instance and power in watts on each line, tab between
#   ir_sources      feed boxes of NET on the top supply layer: layer x0 y0 x1 y1, in um
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
source $::env(DATA)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
dict for {layer ohms} $ir_ohms {
    set found [$tech findLayer $layer]
    if {$found eq "NULL"} { error "no layer $layer in the technology" }
    $found setResistance $ohms
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $ir_volts }
    if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}

# Instance powers, matched by name with the layout's escapes taken out. A
# name that the layout lacks is an error.
set channel [open $ir_power_file]
set powers [dict create]
while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] name watts
    dict set powers $name $watts
}
close $channel
set count 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $powers $name]} { continue }
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $powers $name]
    dict unset powers $name
    incr count
}
if {[dict size $powers]} { error "[dict size $powers] instances of the power list are not in the layout, such as [lindex [dict keys $powers] 0]" }
puts "ir_top: $count instance powers"

# Feed points. The net's own pins become plain wires, so that the solver
# feeds the net only at the given boxes, which become its one pin.
set net [$block findNet $::env(NET)]
if {$net eq "NULL"} { error "no net $::env(NET)" }
set wire [odb::dbSWire_create $net ROUTED]
set port ""
foreach bterm [$net getBTerms] {
    if {$port eq ""} { set port $bterm }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $bpin
    }
}
if {$port eq ""} { set port [odb::dbBTerm_create $net ir_feed] }
set feed [odb::dbBPin_create $port]
foreach source $ir_sources {
    lassign $source layer x0 y0 x1 y1
    odb::dbBox_create $feed [$tech findLayer $layer] [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
}
$feed setPlacementStatus FIRM
puts "ir_top: [llength $ir_sources] feed boxes on $::env(NET)"
analyze_power_grid -net $::env(NET) -voltage_file $::env(OUT)
puts "ir_top: done"
