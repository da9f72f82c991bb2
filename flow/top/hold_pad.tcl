# Hold pads at the endpoint
# The resizer's hold repair leaves endpoints that it cannot mend by a buffer after their driver
# (RSZ-0064). On top_route_26 it ended with -96.6 ps at u_command.opcode[3], whose D pin is driven by
# the same input buffer as the L2 command's long paths into the miss buffers' hold copies, which miss
# setup, so that a buffer after that driver would delay those too. A pad in front of the endpoint's
# own pin delays that endpoint alone. So every endpoint still short of the hold margin whose own
# setup slack can take the pad gets a chain of buffers at its pin, made in the database, since the
# resizer's insert_buffer finds no pin whose name has an escaped bracket (RSZ-3015). Each round
# measures again on the timer. The resizer cannot run after the pads in this session: its next
# repair stopped with EST-0104 ("inconsistent parasitics state"), with the pads made by the database
# and by the timer's commands alike, so the pads come last, and the stage's own estimate after the
# incremental route counts them. An endpoint whose setup slack cannot take a pad
# is reported and left.

set hold_pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
# A BUFx2 RVT with a short load takes about 15 ps at FF and 30 ps at SS. A round gives an endpoint
# at most three, counted at 30 ps, and the next round measures again; each must leave 40 ps of
# setup slack.
set hold_pad_step 30.0
set hold_pad_setup_cost 40.0
set hold_pad_most 3

# The pad is made in the database, as the tree stage makes its clock buffers. Made with the timer's
# make_instance instead, a test session on top_route_30's database crashed in it (a segmentation
# fault in dbNetwork::libertyCell).
proc hp_pad {iterm count} {
    global hold_pad_master
    set block [ord::get_db_block]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$hold_pad_master getWidth] / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$hold_pad_master getHeight] / 2}]
    set net [$iterm getNet]
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
        # A name that the database does not hold yet, since an earlier stage may have made pads
        set name hold_pad_[incr ::hold_pad_serial]
        while {[$block findInst $name] ne "NULL"} { set name hold_pad_[incr ::hold_pad_serial] }
        incr ::hold_pads
        set inst [odb::dbInst_create $block $hold_pad_master $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_net]
        [$inst findITerm Y] connect $net
    }
    $iterm connect $net
}

proc pad_hold {margin rounds} {
    global hold_pad_step hold_pad_setup_cost hold_pad_most
    set ::hold_pads 0
    if {![info exists ::hold_pad_serial]} { set ::hold_pad_serial 0 }
    for {set round 0} {$round < $rounds} {incr round} {
        # The path ends die with the next timing update, which a pin's setup slack or a change to
        # the netlist starts, so they are read out first.
        set found {}
        foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max [expr {$margin * 1.0}]] {
            lappend found [list [get_property $path_end endpoint] [get_property $path_end slack]]
        }
        set ends [lmap item $found { lassign $item pin slack; list $pin $slack [get_property $pin slack_max] }]
        if {[llength $ends] == 0} break
        set padded 0
        set left {}
        foreach end $ends {
            lassign $end pin slack setup
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} {
                lappend left "[get_full_name $pin] (a port)"
                continue
            }
            set count [expr {min($hold_pad_most, int(ceil(($margin - $slack) / $hold_pad_step)))}]
            if {$setup < $count * $hold_pad_setup_cost} {
                lappend left [format "%s (hold %.1f ps, setup %.1f ps)" [get_full_name $pin] $slack $setup]
                continue
            }
            hp_pad $iterm $count
            incr padded
        }
        puts "hold pad round $round: [llength $ends] endpoints under the margin, $padded padded, $::hold_pads pad buffers so far, [llength $left] left"
        foreach item [lrange $left 0 19] { puts "  left: $item" }
        if {$padded == 0} break
    }
}
