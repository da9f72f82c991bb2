# Chains of repair buffers on failing setup paths

# The placement stage's slew repair strings buffers along a net's Steiner tree, one at every few taps,
# so a signal that fans out along a strip passes a chain of them (eight on bank 4's miss push into the
# miss buffers' address select, six on the L2 command's hold accept, top_route_35). The chains on the
# failing paths are taken out, so that the timing repair can buffer those nets again as trees.
proc remove_buffer_chains {min_length path_count} {
    set block [ord::get_db_block]
    set paths [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -slack_max 0]
    set chained {}
    foreach path $paths {
        set run {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "input"} continue
            set cells [get_cells -quiet -of_objects $pin]
            set name [expr {[llength $cells] ? [get_full_name [lindex $cells 0]] : ""}]
            if {$name ne "" && [regexp {^(wire|load_slew|rebuffer|split)\d+$} $name]
                && [regexp {^BUFx} [get_property [lindex $cells 0] ref_name]]} {
                lappend run $name
                continue
            }
            if {[llength $run] >= $min_length} { lappend chained {*}$run }
            set run {}
        }
    }
    # remove_buffers without a name takes every buffer, the clock trees too.
    set chained [lmap name [lsort -unique $chained] { expr {[$block findInst $name] eq "NULL" ? [continue] : $name} }]
    puts "buffer chains: [llength $chained] buffers on [llength $paths] failing paths"
    set nets {}
    foreach name $chained {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
        }
    }
    if {[llength $chained]} { remove_buffers {*}$chained }
    return [lmap name [lsort -unique $nets] { expr {[$block findNet $name] eq "NULL" ? [continue] : $name} }]
}

# The global router's incremental mode crashed when remove_buffers merged two of its nets
# (GlobalRouter::removeNet), so the chains go before the mode starts, and each net that remains is
# then reconnected at one pin, which the router takes as a change.
proc reroute_nets {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        set iterm [lindex [$net getITerms] 0]
        if {$iterm eq ""} continue
        $iterm disconnect
        $iterm connect $net
    }
}
