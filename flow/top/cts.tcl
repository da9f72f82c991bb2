# l15_top clock tree: our own trunk to the eight bank clock pins, then leaf trees for the top's registers

source flow/top/corners.tcl
read_db $::env(TOP_RESULTS)/place.odb
read_sdc constraints/l15_top.sdc
source $platform/setRC.tcl
set_wire_rc -signal -layers {M4 M5 M6 M7}
set_wire_rc -clock -layers {M6 M7}
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}]

set block [ord::get_db_block]
set db [ord::get_db]
proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

# Trunk cells
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set leaf_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set clock_root [[[$block findInst u_clock.u_clock_mux.u_mux] findITerm Y] getNet]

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

proc center {iterm} {
    set box [$iterm getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sinks of the mux output
# Every sink leaves the mux's net, which keeps only the first trunk buffer. Bank clock pins go to
# the trunk's taps and the top's own clock pins to the leaf trees.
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
        # The link_clk port buffer is joined to a leaf once the leaves exist.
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
# the spines, so that the two rows see the same wire.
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
# buffer beside the mux, which is a weak driver, and one every 120 um or less after it.
lassign [center [[$block findInst u_clock.u_clock_mux.u_mux] findITerm Y]] mux_x mux_y
set feed_y [expr {$mux_y + 3.0}]
set east_run [expr {$x_common - $mux_x}]
set north_run [expr {$y_common - $feed_y}]
set feed_length [expr {$east_run + $north_run}]
set feed_stages [expr {int(ceil($feed_length / 120.0))}]
set net [add_buffer trunk_feed_0 $trunk_master $mux_x $feed_y $clock_root]
for {set stage 1} {$stage <= $feed_stages} {incr stage} {
    set distance [expr {$feed_length * $stage / $feed_stages}]
    if {$distance <= $east_run} {
        set x [expr {$mux_x + $distance}]
        set y $feed_y
    } else {
        set x $x_common
        set y [expr {$feed_y + $distance - $east_run}]
    }
    set net [add_buffer trunk_feed_$stage $trunk_master $x $y $net]
}
set feed_net $net
puts [format "trunk feed: %.1f um in %d stages to (%.2f, %.2f)" $feed_length $feed_stages $x_common $y_common]

# Spines
# Each spine splits once between its row's west and east pairs of banks and once more at the
# pins, so that every bank pin is the same wire length from the common point.
set taps {}
foreach spine {south north} y [list $y_south $y_north] first [list 0 4] {
    set spine_net [add_buffer trunk_${spine} $trunk_master $x_common $y $feed_net]
    foreach half {west east} pair [list [list $first [expr {$first + 1}]] [list [expr {$first + 2}] [expr {$first + 3}]]] {
        lassign [center [dict get $bank_pins [lindex $pair 0]]] xa
        lassign [center [dict get $bank_pins [lindex $pair 1]]] xb
        # The spine's buffer drove both halves' 190 um alone, 78.5 fF and 82 ps of wire at global
        # route (top_route_3), so each half gets a repeater midway.
        set half_x [expr {($xa + $xb) / 2}]
        set repeater_net [add_buffer trunk_${spine}_${half}_repeater $trunk_master [expr {($x_common + $half_x) / 2}] $y $spine_net]
        set half_net [add_buffer trunk_${spine}_$half $trunk_master $half_x $y $repeater_net]
        foreach bank $pair {
            set pin [dict get $bank_pins $bank]
            lassign [center $pin] x
            set tap_net [add_buffer trunk_tap_$bank $trunk_master $x $y $half_net]
            $pin connect $tap_net
            dict set taps $bank [list $tap_net $x $y]
        }
    }
}

# Double width and spacing on M6 and M7 for the feed and the spines. The taps' short nets keep the
# default rule, because a double-width wire finds no access to a bank's clock pin on M5.
create_ndr -name trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach trunk_net [$block getNets] {
    if {[string match trunk_* [$trunk_net getName]] && ![string match trunk_tap_* [$trunk_net getName]]} {
        assign_ndr -ndr trunk -net [$trunk_net getName]
    }
}

# Register tree
# The top's own clock pins hang on one tree, rooted at the common point, so that the tree builder
# balances them all against each other. Its depth then brings them near the banks' own sinks, whose
# clock pins the spines reach later.
set register_net [add_buffer leaf_root $leaf_master $x_common $y_common $feed_net]
foreach iterm $top_sinks { $iterm connect $register_net }
set leaf_nets [list [$register_net getName]]
puts "register tree: [llength $top_sinks] clock pins"

# Gated branches get their own trees, as the tree builder leaves nets it is not given alone.
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}

detailed_placement -max_displacement {200 100}
set_dont_touch [lmap net [$block getNets] { if {[string match trunk_* [$net getName]]} { $net getName } else { continue } }]

# Leaf trees
clock_tree_synthesis -clk_nets [join $leaf_nets " "] \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40
set_propagated_clock [all_clocks]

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
        if {[$net getSigType] ne "CLOCK" || [string match trunk_* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [center $driver] driver_x driver_y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [center $iterm] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) <= 100.0} continue
            set pin [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $pin] \
                -location [list [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]] \
                -buffer_name clock_split_$split_buffers -net_name clock_split_${split_buffers}_clk
            [$iterm getNet] setSigType CLOCK
            incr split_buffers
            incr long_wires
        }
    }
    if {$long_wires == 0} break
}
puts "clock wire splits: $split_buffers"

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

detailed_placement -max_displacement {200 100}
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
repair_timing -hold -hold_margin 15
detailed_placement -max_displacement {200 100}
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
