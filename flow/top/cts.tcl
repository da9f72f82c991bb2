# l15_top clock tree: our own trunk to the eight bank clock pins, then leaf trees for the top's registers

source flow/top/corners.tcl
source flow/top/legalize.tcl
read_db $::env(TOP_RESULTS)/place.odb
read_sdc constraints/l15_top.sdc
source $platform/setRC.tcl
set_wire_rc -signal -layers {M4 M5 M6 M7}
set_wire_rc -clock -layers {M6 M7}
set_routing_layers -signal M2-M7 -clock M6-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}]

set block [ord::get_db_block]
set db [ord::get_db]
proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

# Trunk cells
# A repeated M6 segment of BUFx12f SLVT takes 340 to 352 ps a millimetre at SS from 150 to 200 um
# (top floorplan, Clock plan). The north strip's feed drives two directions and takes a BUFx16f.
set line_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set branch_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set root_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set delay_master [$db findMaster BUFx4_ASAP7_75t_SL]
# The feed's segments of 154 um reached the next feed buffer at 65 to 81 ps of slew at TT on top_route_45's
# extraction, against sign-off's 60 ps on every clock pin, so the feed takes a buffer every 110 um or less.
set feed_spacing 110.0
set mux [$block findInst u_clock.u_clock_mux.u_mux]
set clock_root [[$mux findITerm Y] getNet]

# The mux is the trunk's first stage: its RVT cell took 44 ps at SS and the SLVT cell takes 27 ps.
$mux swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]

proc add_buffer {name master x y input} {
    global block
    set inst [odb::dbInst_create $block $master $name]
    set width [$master getWidth]
    set height [$master getHeight]
    $inst setLocation [expr {[dbu $x] - $width / 2}] [expr {[dbu $y] - $height / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# A buffer for some loads of a net, by the database: the resizer's insert_buffer finds no pin whose
# name has an escaped bracket, and so missed the gated registers' clock pins.
proc buffer_loads {name master_name x y net loads} {
    global db
    set output [add_buffer $name [$db findMaster $master_name] $x $y $net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    return $output
}

proc mean {values} {
    if {[llength $values] == 0} { return 0.0 }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc center {iterm} {
    set box [$iterm getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sinks of the mux output
# Every sink leaves the mux's net, which keeps only the first trunk buffer. Bank clock pins go to
# the trunk's taps and the top's own clock pins to the register trees.
set bank_pins {}
set top_sinks {}
set link_buffer ""
foreach iterm [$clock_root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "l15_bank"} {
        regexp {(\d+)$} [$inst getName] -> index
        dict set bank_pins $index $iterm
    } elseif {[[$iterm getMTerm] getName] eq "A"} {
        # The link_clk port buffer is joined to a register tree once the trees exist.
        set link_buffer $iterm
    } else {
        lappend top_sinks $iterm
    }
    $iterm disconnect
}
puts "clock sinks: [dict size $bank_pins] bank pins, [llength $top_sinks] top clock pins"

# Trunk geometry
# The south spine runs just south of the south row's clock pins, the north spine just south of the
# north row's, in the centre channel. Both start from one point in column channel 1, midway between
# the spines, so that the two rows see the same wire. The path to banks 3 and 7 is then the
# shortest route from the mux to their pins, which sets the trunk's delay.
lassign [center [dict get $bank_pins 0]] x0 y_south_pin
lassign [center [dict get $bank_pins 4]] x4 y_north_pin
set y_south [expr {$y_south_pin - 2.5}]
set y_north [expr {$y_north_pin - 2.5}]
set bank1_box [[$block findInst u_bank1] getBBox]
set bank2_box [[$block findInst u_bank2] getBBox]
set x_common [expr {([um [$bank1_box xMax]] + [um [$bank2_box xMin]]) / 2}]
set y_common [expr {($y_south + $y_north) / 2}]

# Feed from the mux to the common point
# It runs east along the south strip just above the mux and then north up column channel 1, with a
# buffer beside the mux, which is a weak driver, and one every 110 um or less after it.
lassign [center [$mux findITerm Y]] mux_x mux_y
set feed_y [expr {$mux_y + 3.0}]
set east_run [expr {$x_common - $mux_x}]
set north_run [expr {$y_common - $feed_y}]
set feed_length [expr {$east_run + $north_run}]
set feed_stages [expr {int(ceil($feed_length / $feed_spacing))}]
set net [add_buffer trunk_feed_0 $line_master $mux_x $feed_y $clock_root]
for {set stage 1} {$stage <= $feed_stages} {incr stage} {
    set distance [expr {$feed_length * $stage / $feed_stages}]
    if {$distance <= $east_run} {
        set x [expr {$mux_x + $distance}]
        set y $feed_y
    } else {
        set x $x_common
        set y [expr {$feed_y + $distance - $east_run}]
    }
    if {$stage < $feed_stages} { set net [add_buffer trunk_feed_$stage $line_master $x $y $net] }
}
# The last stage of the feed is a pair at the common point, one buffer for each spine, since one
# buffer driving two directions counts its wire twice (clock plan review).
set feed_nets {}
foreach spine {south north} {
    dict set feed_nets $spine [add_buffer trunk_feed_${feed_stages}_$spine $line_master $x_common $y_common $net]
}
puts [format "trunk feed: %.1f um in %d stages to (%.2f, %.2f)" $feed_length $feed_stages $x_common $y_common]

# Spines
# Each spine splits once between its row's west and east pairs of banks and once more at the
# pins, so that every bank pin is the same wire length from the common point. A repeater midway
# on each half keeps every segment under 100 um. Every split is a pair of buffers with their inputs
# tied, one for each direction. The tap beside each bank pin costs a stage, but without it the
# branch net would end on a register clock pin, and the global route puts such a net on the signal
# layers.
set taps {}
set branches {}
set repeater_nets {}
foreach spine {south north} y [list $y_south $y_north] first [list 0 4] {
    foreach half {west east} pair [list [list $first [expr {$first + 1}]] [list [expr {$first + 2}] [expr {$first + 3}]]] {
        set spine_net [add_buffer trunk_${spine}_$half $line_master $x_common $y [dict get $feed_nets $spine]]
        lassign [center [dict get $bank_pins [lindex $pair 0]]] xa
        lassign [center [dict get $bank_pins [lindex $pair 1]]] xb
        set half_x [expr {($xa + $xb) / 2}]
        set repeater_net [add_buffer trunk_${spine}_${half}_repeater $line_master [expr {($x_common + $half_x) / 2}] $y $spine_net]
        dict set repeater_nets ${spine}_$half $repeater_net
        foreach bank $pair {
            set pin [dict get $bank_pins $bank]
            lassign [center $pin] x
            set side [expr {$x < $half_x ? "west" : "east"}]
            set half_net [add_buffer trunk_${spine}_${half}_$side $line_master $half_x $y $repeater_net]
            set tap_net [add_buffer trunk_tap_$bank $line_master $x $y $half_net]
            $pin connect $tap_net
            dict set taps $bank [list $tap_net $x $y]
            # The registers' branch beside each tap gives every half spine's net the same two loads.
            dict set branches $bank [add_buffer register_branch_$bank $line_master $x [expr {$y - 1.5}] $half_net]
        }
    }
}

# Double spacing on M6 and M7 for the feed and the spines, at the minimum width, since M6 and M7
# allow no even multiple of it. The global route keeps these nets on M6 and M7. The taps' short
# nets keep the default rule.
create_ndr -name trunk -spacing {M6:M7 *2}
foreach trunk_net [$block getNets] {
    if {[string match trunk_* [$trunk_net getName]] && ![string match trunk_tap_* [$trunk_net getName]]} {
        assign_ndr -ndr trunk -net [$trunk_net getName]
    }
}

# Register trees
# The top's own clock pins hang on sixteen trees, one for each strip or channel band and bank
# column, so that each tree is local to its registers. Every tree's root sits beside the tap of its
# column's bank pin, on a branch buffer that hangs on the same half-spine net as that tap, so that
# the registers start from the banks' own point of the trunk. The north strip's trees are fed up
# the column channels 0 and 2 by a buffer beside the buffer of each north half spine, on that
# buffer's input, so that they are as many stages from the trunk as the others: fed from the banks'
# branch buffers, they came 60 to 90 ps after the target (top_cts_7). Each tree is later delayed at its
# root to the banks' mean sink.
set south_row_bottom [um [[[$block findInst u_bank0] getBBox] yMin]]
set north_row_top [um [[[$block findInst u_bank4] getBBox] yMax]]
set column_edges {}
foreach bank {0 1 2} {
    set east [um [[[$block findInst u_bank$bank] getBBox] xMax]]
    set west [um [[[$block findInst u_bank[expr {$bank + 1}]] getBBox] xMin]]
    lappend column_edges [expr {($east + $west) / 2}]
}
# A register in a column channel joins the tree of the strip or channel that is nearer along the
# channel: the centre trees' roots stand in the centre channel, and return lane 4's arbiter, at the
# south end of column channel 2 (y = 73 to 97 um), hung on the centre_1 tree's leaves 100 to 200 um
# away, which came 120 ps after its tree's mean (top_route_52).
set south_row_middle [expr {([um [[[$block findInst u_bank0] getBBox] yMin]] + [um [[[$block findInst u_bank0] getBBox] yMax]]) / 2}]
set north_row_middle [expr {([um [[[$block findInst u_bank4] getBBox] yMin]] + [um [[[$block findInst u_bank4] getBBox] yMax]]) / 2}]
proc sink_region {iterm} {
    # The south strip holds most registers, so each of its columns is cut in a west and an east tree.
    global south_row_middle north_row_middle column_edges taps
    lassign [center $iterm] x y
    set column 0
    foreach edge $column_edges { if {$x > $edge} { incr column } }
    if {$y < $south_row_middle} {
        return south_$column[expr {$x < [lindex [dict get $taps $column] 1] ? "w" : "e"}]
    } elseif {$y > $north_row_middle} {
        return north_$column
    }
    return centre_$column
}
# Clock gates beside their registers
# The placer puts a clock gate where its enable logic is, and a gate's registers may lie in two
# strips: u_invalidate.entry_register[6]'s gate sat in the centre channel with its 50 registers
# between the south strip and the centre channel (y = 62 to 208 um), its output buffer was
# legalized off the bank into the south strip, and the gate's output wire took 164 ps at 354 ps of
# slew on the global-route estimate; the settings registers' gate drove registers 300 um apart along
# the north strip (top_route_20). So each gate's registers are split by the regions of the register
# trees below, the gate keeps the region with the most of them, every other region gets a copy of
# the gate on the same clock, enable and test inputs, and each gate goes onto the register clock pin
# nearest its own registers' centroid. A gated clock wire is then local to one region; the enables
# are data nets, which the repair may buffer.
proc nearest_to_centroid {iterms} {
    set points [lmap iterm $iterms { center $iterm }]
    set mean_x [mean [lmap point $points { lindex $point 0 }]]
    set mean_y [mean [lmap point $points { lindex $point 1 }]]
    set best ""
    set best_distance 1e9
    foreach point $points {
        lassign $point x y
        set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
        if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}
proc place_centered {inst point} {
    set master [$inst getMaster]
    lassign $point x y
    $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
}
set gate_copies 0
set moved_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set by_region {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { dict lappend by_region [sink_region $iterm] $iterm }
    }
    if {[dict size $by_region] == 0} continue
    set regions [lsort -decreasing -integer -index 0 [lmap region [dict keys $by_region] { list [llength [dict get $by_region $region]] $region }]]
    set first 1
    foreach item $regions {
        lassign $item count region
        set loads [dict get $by_region $region]
        if {$first} {
            lassign [center [$inst findITerm GCLK]] gate_x gate_y
            set point [nearest_to_centroid $loads]
            lassign $point x y
            if {abs($x - $gate_x) + abs($y - $gate_y) > 10.0} {
                place_centered $inst $point
                incr moved_gates
                puts [format "clock gate %s moved %.1f um to its %d registers in %s" [$inst getName] \
                    [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $count $region]
            }
            set first 0
            continue
        }
        set copy [odb::dbInst_create $block [$inst getMaster] gate_copy_$gate_copies]
        # The gates' clock pins have left the mux's net already; the copy's joins its region's gate
        # root below, with the other top clock pins.
        lappend top_sinks [$copy findITerm CLK]
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
            [$copy findITerm [[$iterm getMTerm] getName]] connect $pin_net
        }
        set output [odb::dbNet_create $block gate_copy_${gate_copies}_clk]
        $output setSigType CLOCK
        [$copy findITerm GCLK] connect $output
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        place_centered $copy [nearest_to_centroid $loads]
        $copy setPlacementStatus PLACED
        puts [format "clock gate %s copied as gate_copy_%d for its %d registers in %s" [$inst getName] $gate_copies $count $region]
        incr gate_copies
    }
}
puts "clock gates moved to their registers: $moved_gates, copies for other regions: $gate_copies"

set region_sinks {}
foreach iterm $top_sinks { dict lappend region_sinks [sink_region $iterm] $iterm }

set north_feeds {}
set region_roots {}
set gate_roots {}
dict for {region sinks} $region_sinks {
    regexp {^(\w+)_(\d)(w|e)?$} $region -> band column side
    set bank [expr {$band eq "south" ? $column : $column + 4}]
    lassign [dict get $taps $bank] tap_net tap_x tap_y
    if {$side eq "w"} { set tap_x [expr {$tap_x - 47.0}] }
    if {$side eq "e"} { set tap_x [expr {$tap_x + 47.0}] }
    if {$band eq "north"} {
        # One feed a half of the strip, up the column channel between that half's banks
        set half [expr {$column < 2 ? "west" : "east"}]
        if {![dict exists $north_feeds $half]} {
            set channel_x [lindex $column_edges [expr {$half eq "west" ? 0 : 2}]]
            set up_net [add_buffer register_feed_${half} $line_master $channel_x [expr {$tap_y - 1.5}] [dict get $repeater_nets north_$half]]
            dict set north_feeds $half [add_buffer register_feed_${half}_north $branch_master $channel_x [expr {$north_row_top + 4.0}] $up_net]
        }
        set input [dict get $north_feeds $half]
        set root_y [expr {$north_row_top + 4.0}]
        # The north strip's roots are placed beside their half's feed. At the bank's tap, 100 um
        # from the feed, the feed's BUFx16f drove four roots over 200 um of wire, which on the
        # global route reached the north_2 root's delay buffer at 261 ps of slew and 86 ps of wire
        # (top_route_26). The tree builder still moves each root towards the middle of its tree,
        # the north_1 and north_2 roots 121.9 to 141.4 um (top_cts_29); a driver for each moved
        # root beside its feed spread the leaves more and was not kept (top_route_31).
        set tap_x [expr {[lindex $column_edges [expr {$half eq "west" ? 0 : 2}]] + ($column % 2 == 0 ? -4.0 : 4.0)}]
    } else {
        set input [dict get $branches $bank]
        set root_y [expr {$tap_y - 3.0}]
    }
    # The clock gates get a root of their own beside the registers' root, since a gate and its own
    # tree put about 50 ps on its registers over the ungated ones of the same tree (top_cts_6).
    set flops {}
    set gates {}
    foreach iterm $sinks {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { lappend gates $iterm } else { lappend flops $iterm }
    }
    set root_net [add_buffer register_root_$region $root_master $tap_x $root_y $input]
    foreach iterm $flops { $iterm connect $root_net }
    dict set region_roots $region $root_net
    if {[llength $gates] > 0} {
        set gate_net [add_buffer register_gates_$region $root_master [expr {$tap_x + 2.0}] $root_y $input]
        foreach iterm $gates { $iterm connect $gate_net }
        dict set gate_roots $region $gate_net
    }
    puts [format "register tree %-9s %4d registers, %2d clock gates, roots at (%.1f, %.1f)" $region [llength $flops] [llength $gates] $tap_x $root_y]
}
set leaf_nets [lmap net [concat [dict values $region_roots] [dict values $gate_roots]] { $net getName }]

# Gated branches get their own trees, as the tree builder leaves nets it is not given alone.
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}

legalize_off_banks

# Leaf trees
# The trunk's nets get dont_touch only after the leaf trees, since the tree builder stops on a
# dont_touch net above a root it is given (ODB-0373), and the trunk's loads are checked instead.
proc trunk_loads {} {
    global block
    set loads {}
    foreach net [$block getNets] {
        if {[regexp {^(trunk_|register_feed_|register_branch_)} [$net getName]]} {
            dict set loads [$net getName] [lsort [lmap iterm [$net getITerms] { pin_name $iterm }]]
        }
    }
    return $loads
}
# Database names carry their escapes already.
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set loads_before [trunk_loads]
clock_tree_synthesis -clk_nets [join $leaf_nets " "] \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
    -distance_between_buffers 80
set_propagated_clock [all_clocks]
# The builder clones a gate root that drives gates far apart, which adds a load to its half spine;
# any other change to the trunk stops the stage.
dict for {net loads} [trunk_loads] {
    set added [lmap pin $loads { if {$pin in [dict get $loads_before $net]} { continue } else { set pin } }]
    set removed [lmap pin [dict get $loads_before $net] { if {$pin in $loads} { continue } else { set pin } }]
    foreach pin $added { puts "trunk net $net: the tree builder added $pin" }
    if {[llength $removed] > 0 || [llength [lsearch -all -inline -not -regexp $added {^clone_\d+_register_gates_}]] > 0} {
        error "the tree builder changed the trunk net $net"
    }
}
set_dont_touch [lmap net [$block getNets] { if {[regexp {^(trunk_|register_feed_|register_branch_)} [$net getName]]} { $net getName } else { continue } }]

# Clones of gate roots and of gates
# The builder's clone of a gate root sat where its cloned gates were, up to 417 ps of wire away on
# the half spine's net, which no later repair may touch, and the cloned gate itself drove its 42
# registers without a tree (u_invalidate.entry_register[0], top_cts_18). A root's clone is therefore
# moved beside its original on the half spine, where the long-wire split below reaches its wire, and
# a gate that still drives more than eight register clock pins gets buffers of its own.
foreach inst [$block getInsts] {
    if {![regexp {^clone_\d+_(register_gates_.*)$} [$inst getName]]} continue
    set original [$block findInst [regsub {^clone_\d+_} [$inst getName] ""]]
    if {$original eq "NULL"} continue
    $inst setLocation {*}[$original getLocation]
    puts "gate root clone [$inst getName] moved beside [$original getName]"
}

set bare_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} { incr sinks } 
    }
    if {$sinks > 8} { lappend bare_gates [$net getName] }
}
# The tree builder cannot be run a second time in a session (CTS-0065), so such a gate's registers
# are cut into squares of 40 um, each square's pins get a BUFx8 at their centre, and the gate
# drives those buffers.
set bare_buffers 0
foreach net_name $bare_gates {
    set net [$block findNet $net_name]
    set squares {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [center $iterm] x y
        dict lappend squares "[expr {int($x / 40.0)}] [expr {int($y / 40.0)}]" $iterm
    }
    dict for {square iterms} $squares {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $iterms {
            lassign [center $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $iterms]
        buffer_loads gate_tree_$bare_buffers BUFx8_ASAP7_75t_SL [expr {$sum_x / $count}] [expr {$sum_y / $count}] $net $iterms
        incr bare_buffers
    }
}
puts "gates without a tree: [llength $bare_gates], $bare_buffers buffers under them"

# Clock gate outputs
# Every clock gate is an ICGx1. The tree builder put a gate's root buffer at its registers, and two
# gates drove 79 and 128 um of wire to it, 348 ps of slew at SS on the global-route estimate, so that
# their registers were clocked 300 ps late (u_invalidate.entry_register[6], top_route_12). A gate
# whose loads lie more than 20 um away gets a BUFx12f beside it, which drives them all.
set gate_buffers 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    lassign [center $output] gate_x gate_y
    set pins {}
    set loads {}
    set far 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        lappend pins [pin_name $iterm]
        lappend loads $iterm
        lassign [center $iterm] x y
        if {abs($x - $gate_x) + abs($y - $gate_y) > 20.0} { set far 1 }
    }
    if {!$far} continue
    buffer_loads gate_buffer_$gate_buffers BUFx12f_ASAP7_75t_SL $gate_x $gate_y $net $loads
    incr gate_buffers
}
puts "clock gate buffers: $gate_buffers"

# Long leaf wires
# The droop and lock registers sit beside the generator, away from every cluster, and the builder
# reached them with a wire of 328 ps of slew here and 648 ps on the global-route estimate
# (top_route_2). A buffer midway splits every clock wire of the tree longer than 100 um, and the
# split is repeated, since one split left the droop register's halves at 150 um and 152 ps of wire
# on the estimate (top_route_4). repair_clock_nets cannot be used, since it stops on the trunk's
# dont_touch nets.
set split_buffers 0
for {set pass 0} {$pass < 3} {incr pass} {
    set long_wires 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [regexp {^(trunk_|register_feed_|register_branch_)} [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [center $driver] driver_x driver_y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [center $iterm] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) <= 100.0} continue
            buffer_loads clock_split_$split_buffers BUFx12f_ASAP7_75t_SL [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}] $net [list $iterm]
            incr split_buffers
            incr long_wires
        }
    }
    if {$long_wires == 0} break
}
puts "clock wire splits: $split_buffers"
legalize_off_banks

# Clock-pin slew after legalization
# Sign-off holds every clock pin to 60 ps of slew at TT. On top_route_45, routed and extracted, 102
# clock pins were over it on the route's own extraction, in three kinds (runs/top_route_48.rst):
# - The builder's upper nets: clknet_0_register_root_south_0e_clk, one BUFx12f, drove its tree's
#   sixteen leaf buffers over up to 56 um, 145 ps at TT. Such a net of buffers and gates that spans
#   more than split_span, with eight loads or more, gets one more level: its loads are cut at their
#   median x and y, and each quarter of two loads or more gets a BUFx12f at its centroid.
# - Leaves whose buffer the legalizer took away from its registers: the centre_2 tree's leaf
#   buffers were placed over bank 2 at the column channel and legalized to the bank's north edge,
#   127 um from their registers at the channel's south end, 159 ps (legalize.tcl now takes a clock
#   buffer to the nearest of the bank's four edges).
# - Any load still farther than split_reach from its driver: the far loads are taken in squares of
#   40 um, each square's loads get a BUFx12f at their centroid, or a single load one midway, and the
#   pass repeats after legalization.
# The trunk and the north strip's feeds are left alone: a buffer on a feed makes its trees later,
# and a late tree cannot be made earlier by the balance below (the north trees came 70 to 96 ps
# after the target with their feeds split, top_route_48).
set split_span 50.0
set split_reach 50.0
set segment_reach 100.0
set moved_drivers 0
proc clock_split_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
        lappend loads $iterm
    }
    return $loads
}
proc clock_split_net {net loads name} {
    # The trunk's nets may be dont_touch already.
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set points [lmap iterm $loads { center $iterm }]
    set x [mean [lmap point $points { lindex $point 0 }]]
    set y [mean [lmap point $points { lindex $point 1 }]]
    buffer_loads $name BUFx12f_ASAP7_75t_SL $x $y $net $loads
    $net setDoNotTouch $held
}
set slew_splits 0
for {set pass 0} {$pass < 4} {incr pass} {
    set changed 0
    foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
        if {[$net getSigType] ne "CLOCK" || [regexp {^(trunk_|register_feed_|register_branch_)} [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
        lassign [center $driver] driver_x driver_y
        set loads [clock_split_loads $net]
        if {[llength $loads] == 0} continue
        set all_buffers 1
        foreach iterm $loads {
            if {![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} { set all_buffers 0; break }
        }
        if {$all_buffers && [llength $loads] >= 8} {
            set xs [lmap iterm $loads { lindex [center $iterm] 0 }]
            set ys [lmap iterm $loads { lindex [center $iterm] 1 }]
            set span [expr {max([tcl::mathfunc::max {*}$xs], $driver_x) - min([tcl::mathfunc::min {*}$xs], $driver_x) +
                            max([tcl::mathfunc::max {*}$ys], $driver_y) - min([tcl::mathfunc::min {*}$ys], $driver_y)}]
            if {$span > $split_span} {
                set median_x [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
                set median_y [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
                set quarters {}
                foreach iterm $loads {
                    lassign [center $iterm] x y
                    dict lappend quarters "[expr {$x >= $median_x}] [expr {$y >= $median_y}]" $iterm
                }
                # A quarter with a single load keeps it on the net, since a buffer for one load adds a level
                # and shortens no wire.
                set shared [dict filter $quarters script {quarter members} { expr {[llength $members] > 1} }]
                if {[dict size $quarters] > 1 && [dict size $shared] > 0} {
                    dict for {quarter members} $shared {
                        clock_split_net $net $members clock_level_$slew_splits
                        incr slew_splits
                    }
                    puts [format "clock net %s: %d loads over %.1f um, one more level in %d quarters" \
                        [$net getName] [llength $loads] $span [dict size $quarters]]
                    incr changed
                    continue
                }
            }
        }
        # A single load is a segment like the trunk's, good for 100 um; the long-wire splits above leave
        # such segments, and splitting them again strung chains of one-load buffers (top_route_51).
        set reach [expr {[llength $loads] == 1 ? $segment_reach : $split_reach}]
        set far {}
        set squares {}
        foreach iterm $loads {
            lassign [center $iterm] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
            lappend far $iterm
            dict lappend squares "[expr {int($x / 40.0)}] [expr {int($y / 40.0)}]" $iterm
        }
        # A buffer whose loads lie mostly far from it is moved to their centroid instead, which adds no
        # level: the legalizer had left the centre_2 tree's leaf buffers 120 to 131 um from their
        # registers (top_route_45).
        set driver_inst [$driver getInst]
        if {[llength $loads] > 1 && 2 * [llength $far] > [llength $loads] &&
            [string match BUF* [[$driver_inst getMaster] getName]] && ![$driver_inst isFixed]} {
            set points [lmap iterm $loads { center $iterm }]
            place_centered $driver_inst [list [mean [lmap point $points { lindex $point 0 }]] [mean [lmap point $points { lindex $point 1 }]]]
            puts [format "clock net %s: %d of %d loads farther than %.0f um, driver moved from (%.1f, %.1f) to their centroid" \
                [$net getName] [llength $far] [llength $loads] $reach $driver_x $driver_y]
            incr moved_drivers
            incr changed
            continue
        }
        dict for {square members} $squares {
            if {[llength $members] == 1} {
                lassign [center [lindex $members 0]] x y
                set held [$net isDoNotTouch]
                $net setDoNotTouch 0
                buffer_loads clock_level_$slew_splits BUFx12f_ASAP7_75t_SL [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}] $net $members
                $net setDoNotTouch $held
            } else {
                clock_split_net $net $members clock_level_$slew_splits
            }
            incr slew_splits
            incr changed
        }
        if {[dict size $squares] > 0} {
            puts [format "clock net %s: %d of %d loads farther than %.0f um from the driver at (%.1f, %.1f), %d buffers" \
                [$net getName] [llength [concat {*}[dict values $squares]]] [llength $loads] $reach $driver_x $driver_y [dict size $squares]]
        }
    }
    legalize_off_banks
    puts "clock-pin slew pass $pass: $changed nets split"
    if {$changed == 0} break
}
puts "clock-pin slew splits: $slew_splits buffers, $moved_drivers drivers moved"

# Balance of the register trees
# The banks' flops and SRAM clock pins sit 175 to 215 ps behind their clock pin at SS, 175.1 ps on
# the mean (bank_route_8's abstract), so every group of the top's registers is brought to the mean
# bank pin arrival plus that, and never later. A group is a tree's ungated registers or one clock
# gate's registers. An early group gets delay buffers in front of its root or its gate, 27 ps each on
# the estimate. A gate whose registers are late is moved up one level of its tree, ahead of the
# buffer that drove it.
set bank_sink_latency 175.1
set balance_tolerance 12.0
set delay_step 27.0
proc clock_arrival {iterm} {
    set pin [get_pins [pin_name $iterm]]
    expr {max([get_property $pin arrival_max_rise], 0.0)}
}
proc register_clock_pins {net} {
    # Ungated clock pins reached from a net through buffers, and the clock gates met on the way
    set pins {}
    set gates {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            # The tree builder's dummy loads drive nothing.
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lassign [register_clock_pins $output] below below_gates
            set pins [concat $pins $below]
            set gates [concat $gates $below_gates]
        } elseif {[string match ICG* $master]} {
            lappend gates $inst
        } else {
            lappend pins $iterm
        }
    }
    list $pins $gates
}
proc insert_delay {entry count name} {
    # The trunk's nets are dont_touch, so the buffers go in by the database.
    global delay_master
    lassign [center $entry] x y
    for {set index 0} {$index < $count} {incr index} {
        set upper [$entry getNet]
        set held [$upper isDoNotTouch]
        $upper setDoNotTouch 0
        $entry disconnect
        $entry connect [add_buffer ${name}_$index $delay_master $x $y $upper]
        $upper setDoNotTouch $held
    }
}
proc remove_delay {entry} {
    # Takes out the delay buffer just ahead of an entry pin, if there is one
    global block
    set driver [[$entry getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match register_delay_* [[$driver getInst] getName]]} { return 0 }
    set buffer [$driver getInst]
    set upper [[$buffer findITerm A] getNet]
    set lower [$entry getNet]
    set held [$upper isDoNotTouch]
    $upper setDoNotTouch 0
    foreach iterm [$lower getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $upper
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $lower
    $upper setDoNotTouch $held
    return 1
}
proc group_report {label pins} {
    set arrivals [lmap iterm $pins { clock_arrival $iterm }]
    set order [lsort -real -indices $arrivals]
    set first [lindex $order 0]
    set last [lindex $order end]
    puts [format "  %-44s %4d pins, %.1f to %.1f ps, mean %.1f ps, latest %s" $label [llength $pins] \
        [lindex $arrivals $first] [lindex $arrivals $last] [mean $arrivals] [pin_name [lindex $pins $last]]]
    mean $arrivals
}
# Arrivals are read without the SDC's derates, as insertion and skew are judged; the SDC is read
# again after the balance.
unset_timing_derate
set balance_rounds 4
set delay_groups 0
for {set round 0} {$round <= $balance_rounds} {incr round} {
    estimate_parasitics -placement
    set bank_arrivals [lmap bank [dict keys $bank_pins] { clock_arrival [dict get $bank_pins $bank] }]
    set target [expr {[mean $bank_arrivals] + $bank_sink_latency}]
    puts [format "balance round %d: bank pins %.1f to %.1f ps, target %.1f ps" $round \
        [tcl::mathfunc::min {*}$bank_arrivals] [tcl::mathfunc::max {*}$bank_arrivals] $target]
    set changes 0
    dict for {region root_net} $region_roots {
        set root [[$root_net getFirstOutput] getInst]
        lassign [register_clock_pins $root_net] pins gates
        set groups [list [list $region [$root findITerm A] $pins]]
        set gated_groups {}
        set gated_pins {}
        if {[dict exists $gate_roots $region]} {
            set gate_net [dict get $gate_roots $region]
            lassign [register_clock_pins $gate_net] more_pins more_gates
            set gates [concat $gates $more_gates]
        }
        foreach gate $gates {
            lassign [register_clock_pins [[$gate findITerm GCLK] getNet]] gate_pins
            if {[llength $gate_pins] == 0} continue
            lappend gated_groups [list [$gate getName] [$gate findITerm CLK] $gate_pins]
            set gated_pins [concat $gated_pins $gate_pins]
        }
        if {[dict exists $gate_roots $region]} {
            lappend groups [list ${region}_gated [[[$gate_net getFirstOutput] getInst] findITerm A] $gated_pins]
        }
        set groups [concat $groups $gated_groups]
        set region_changed 0
        foreach group $groups {
            lassign $group label entry group_pins
            if {[llength $group_pins] == 0} continue
            set group_mean [group_report $label $group_pins]
            # The last round only reports.
            if {$round == $balance_rounds} continue
            set early [expr {$target - $group_mean}]
            if {$early > $balance_tolerance} {
                set count [expr {int(round($early / $delay_step))}]
                if {$count > 0} {
                    insert_delay $entry $count register_delay_[incr ::delay_groups]
                    puts "    $count delay buffers ahead of [pin_name $entry]"
                    incr changes
                    incr region_changed
                }
            } elseif {$early < -$balance_tolerance} {
                if {[remove_delay $entry]} {
                    puts "    one delay buffer taken out ahead of [pin_name $entry]"
                    incr changes
                    incr region_changed
                } elseif {![string match register_* [[$entry getInst] getName]]} {
                    set driver [[$entry getNet] getFirstOutput]
                    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
                    set upper [[[$driver getInst] findITerm A] getNet]
                    if {[regexp {^(trunk_|register_feed_|register_branch_)} [$upper getName]]} continue
                    $entry disconnect
                    $entry connect $upper
                    puts "    moved up to [$upper getName]"
                    incr changes
                }
            }
            # The roots' delays move the gates below them, so gates wait for the next round.
            if {[string match ${region}* $label] && ![string match *.* $label] && $region_changed > 0} break
        }
    }
    legalize_off_banks
    if {$changes == 0} break
}

# Forwarded clock from the leaf nearest its pin
set link_pin [[$block findBTerm link_clk] getBBox]
set link_x [um [expr {([$link_pin xMin] + [$link_pin xMax]) / 2}]]
set best ""
set best_distance 1e9
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
        if {[regexp {^S?DFF|^SDF} [[[$iterm getInst] getMaster] getName]]} { incr flops }
    }
    if {$driver eq "" || $flops == 0} continue
    lassign [center $driver] x y
    set distance [expr {abs($x - $link_x) + $y}]
    if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
    }
}
$link_buffer connect $best
puts [format "link_clk from leaf net %s, %.1f um from its pin" [$best getName] $best_distance]

# Clock buffer of the generator reset synchronizer
# The ref_clk port drives the generator's ref_clk pin and the synchronizer's two flops. The flops get a clock
# buffer of their own beside them, so that the port meets a buffer, not a register, and the flops hang on a
# buffered clock net. Its delay, about 20 ps, comes on the launch of the release into u_clkgen/rst_n, which
# has over 9 ns of setup and 166 ps of hold on top_route_60 without it.
set ref_net [[$block findBTerm ref_clk] getNet]
set sync_flops {}
foreach iterm [$ref_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "BLOCK"} continue
    if {![$master isSequential]} { error "ref_clk drives [[$iterm getInst] getName], not a register" }
    lappend sync_flops $iterm
}
if {[llength $sync_flops] != 2} { error "ref_clk drives [llength $sync_flops] registers, not the synchronizer's 2" }
set sync_points [lmap iterm $sync_flops { center $iterm }]
buffer_loads ref_clk_sync_buffer BUFx4_ASAP7_75t_SL [mean [lmap p $sync_points { lindex $p 0 }]] \
    [mean [lmap p $sync_points { lindex $p 1 }]] $ref_net $sync_flops
puts "ref_clk_sync_buffer drives [join [lmap iterm $sync_flops { [$iterm getInst] getName }] {, }]"

legalize_off_banks
write_db $::env(TOP_RESULTS)/cts_tree.odb

# Timing after the tree
# The port budgets now count from the registers' mean arrival, so the SDC is read again. As in the
# bank's flow, scan_en is freed so that its net is buffered and the SI paths get hold repair.
set ::clock_tree_built 1
read_sdc constraints/l15_top.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
foreach bank {0 1 2 3 4 5 6 7} {
    report_checks -path_delay max -to [get_pins u_bank$bank/req_valid] -format full_clock_expanded -digits 1
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Repair after the tree
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
# Hold is not repaired in this stage. Its repair, on the placement estimate, put hold buffers on
# paths that the global route then made critical, where setup comes 60 to 150 ps worse and the clock
# arrivals move: the L2 command's path into the miss buffers' hold copies carried 132 ps of them and
# missed setup by 81 ps on the route (top_route_24); with the repair held to a setup margin of 100 or
# 250 ps the same path still carried 112 ps (top_route_28, top_route_29). Without it the global-route
# stage, which repairs hold on the route's own estimate, ended at -48.4 ps of setup and +5.5 ps of
# hold against -70.1 and -8.5 ps with the 250 ps margin (top_route_30, top_route_29).
legalize_off_banks
check_placement -verbose
write_db $::env(TOP_RESULTS)/cts.odb

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
