# Legalization off the banks
# The legalizer takes a cell that a repair left over a bank to the nearest free site, which for a
# cell over a bank's east or west part is a column channel. Repeaters on the north row's return data
# and on the miss requests so gathered in column channel 1 and pulled their wires along the centre
# channel, where 201 of top_route_8's 259 overflowing edges lay (M6, x = 300 to 400 um). A cell over
# a bank is therefore first moved to one of the bank's long edges at its own x, so that its wire
# crosses the bank on M7. A cell whose nets reach past the bank's outer edge goes to that edge, into
# the south strip below the south row or the north strip above the north row, and any other cell to
# the nearer edge. The nearer edge for every cell raised the centre channel's cell area between
# x = 325 and 400 um from 13 to 15% to 16 to 20% (top_cts_10).

proc reaches_outside {inst box outward} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set ys {}
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend ys [lindex [[$other getInst] getLocation] 1] }
        }
        foreach bterm [$net getBTerms] { lappend ys [[$bterm getBBox] yMin] }
        foreach y $ys {
            if {($outward eq "south" && $y < [$box yMin]) || ($outward eq "north" && $y > [$box yMax])} { return 1 }
        }
    }
    return 0
}

# A buffer or inverter that drives a clock net below the trunk: a leaf or branch of a register tree
proc clock_tree_buffer {inst} {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { return 0 }
        return [expr {![regexp {^(trunk_|register_feed_|register_branch_)} [$net getName]]}]
    }
    return 0
}

proc legalize_off_banks {} {
    set block [ord::get_db_block]
    set banks {}
    foreach inst [$block getInsts] {
        if {[string match l15_bank* [[$inst getMaster] getName]]} { lappend banks [$inst getBBox] }
    }
    set die [$block getDieArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set moved 0
    set outer 0
    set clock_buffers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed] || ![$inst isPlaced]} continue
        lassign [$inst getLocation] x y
        set center_x [expr {$x + [$master getWidth] / 2}]
        set center_y [expr {$y + [$master getHeight] / 2}]
        foreach box $banks {
            if {$center_x <= [$box xMin] || $center_x >= [$box xMax] || $center_y <= [$box yMin] || $center_y >= [$box yMax]} continue
            if {[clock_tree_buffer $inst]} {
                # A clock tree buffer drives a leaf or a branch of its own tree, not a wire across the bank,
                # and its loads lie beside it: it goes to the nearest of the bank's four edges.
                set to_west [expr {$center_x - [$box xMin]}]
                set to_east [expr {[$box xMax] - $center_x}]
                set to_south [expr {$center_y - [$box yMin]}]
                set to_north [expr {[$box yMax] - $center_y}]
                set nearest [tcl::mathfunc::min $to_west $to_east $to_south $to_north]
                if {$nearest == $to_west} {
                    set x [expr {[$box xMin] - [$master getWidth]}]
                } elseif {$nearest == $to_east} {
                    set x [$box xMax]
                } elseif {$nearest == $to_south} {
                    set y [expr {[$box yMin] - [$master getHeight]}]
                } else {
                    set y [$box yMax]
                }
                $inst setLocation $x $y
                incr moved
                incr clock_buffers
                break
            }
            set outward [expr {[$box yMax] < $middle ? "south" : "north"}]
            if {[reaches_outside $inst $box $outward]} {
                set side $outward
                incr outer
            } else {
                set side [expr {$center_y - [$box yMin] < [$box yMax] - $center_y ? "south" : "north"}]
            }
            if {$side eq "south"} {
                set y [expr {[$box yMin] - [$master getHeight]}]
            } else {
                set y [$box yMax]
            }
            $inst setLocation $x $y
            incr moved
            break
        }
    }
    puts "cells moved off the banks to their edges: $moved, $outer of them to the outer edge, $clock_buffers clock tree buffers to the nearest edge"
    detailed_placement -max_displacement {200 100}
}
