# THROUGH CHANNEL
# The channel runs on M7 over the slices, where no cell can stand, so the
# placer's and repair's buffers on its segments stand in the strips, hundreds
# of microns away. Ahead of timing repair, every buffer between the channel's
# pins and its stations is taken out again, each segment gets one strong
# buffer beside its station flop, and repair leaves those wires alone.
set block [ord::get_db_block]
set channel_buffer BUFx12f_ASAP7_75t_L

set stations {}
foreach name {u_station_a u_station_b} {
    set group [$block findGroup $name]
    if {$group eq "NULL"} { error "no fence for the channel station $name" }
    dict set stations $name $group
}

# Buffers that a pin drives directly or through other buffers.
proc buffers_behind {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { continue }
        lappend found $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend found {*}[buffers_behind $output] }
    }
    return $found
}

# A source is a station flop or a channel input, with the net that it drives.
proc source_net {kind object} {
    if {$kind eq "port"} { return [$object getNet] }
    return [[$object findITerm QN] getNet]
}

set sources {}
dict for {name group} $stations {
    foreach inst [$group getInsts] {
        if {[$inst findITerm QN] ne "NULL"} { lappend sources [list flop $inst] }
    }
}
foreach bterm [$block getBTerms] {
    if {[string match chan_in* [$bterm getName]]} { lappend sources [list port $bterm] }
}
if {[llength $sources] != 1800} { error "found [llength $sources] channel sources, not 1,800" }

set removed {}
foreach source $sources {
    foreach inst [buffers_behind [source_net {*}$source]] { lappend removed [$inst getName] }
}
set removed [lsort -unique $removed]
if {[llength $removed]} { remove_buffers {*}$removed }

# One buffer for each segment, at its station flop: behind each flop of
# either station, and ahead of each flop of the first.
set held {}
foreach source $sources {
    lassign $source kind object
    set net [source_net $kind $object]
    set flop $object
    if {$kind eq "port"} {
        set flop ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} { set flop [$iterm getInst] }
        }
        if {$flop eq ""} { error "[$object getName] reaches no station flop" }
    }
    lassign [$flop getLocation] x y
    set made [insert_buffer -buffer_cell $channel_buffer -net [$net getName] -buffer_name channel_segment \
        -net_name channel_segment -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    set buffer [$block findInst [get_full_name $made]]
    [$flop getGroup] addInst $buffer
    # Behind a flop the long wire is the buffer's output; ahead of the first
    # station it is the port's. The short wire from such a buffer to its flop
    # is left free, so that hold repair can delay chan_in there: held, it kept
    # chan_in into the first station 16 to 65 ps short of hold.
    if {$kind eq "port"} {
        lappend held [$net getName]
    } else {
        lappend held [$net getName] [[[$buffer findITerm Y] getNet] getName]
    }
}

set_dont_touch [get_nets $held]
puts "Channel: [llength $removed] repair buffers taken out, [llength $sources] segment buffers, [llength $held] wires held"
