# l15_top global placement of the top's own cells around the bank abstracts, and its scan chains

source flow/top/views.tcl
read_db $::env(TOP_RESULTS)/pdn.odb
read_sdc constraints/l15_top.sdc
source flow/top/clock_estimate.tcl
source flow/top/regions.tcl
source $platform/setRC.tcl

# The platform's signal estimate averages M2 to M7, but every wire that crosses the top is long and
# the router takes it to M4 to M7, whose resistance is less than half of M2's.
set_wire_rc -signal -layers {M4 M5 M6 M7}

set_routing_layers -signal M2-M7 -clock M4-M7

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}]

# Global placement
# The top's cells fill only a few percent of the strips and channels, so the target density keeps
# each unit's logic together near its pins and bank columns. The middle of the south strip, where
# both crossbars, the return arbiters and the bank hash meet, had the worst M2 and M4 tiles of the
# placement's route (99.6% and 82.2% at 0.55, top_route_5) and most of the router's markers, so the
# target is lower there and everywhere. Placing each unit's return column under its port span
# instead took the strip's mean M2 and M4 use from 29.8% and 22.4% to 49.6% and 51.1%, and the
# wire length from 1.91 to 2.93 m, because every bank's return data then crosses the whole strip
# (top_place_12).
# The placer's timing-driven rounds keep the buffers they insert unless told otherwise. Kept, they
# sat beside the bank pins before the placement stage could give those pins their pin and crossing
# buffers, so the north row's return data ran along the centre channel to column channel 1 (top_cts_10).
# The rounds only weight nets here, and the placement stage buffers every net.
remove_buffers
l2_strip_fence
global_placement -timing_driven -routability_driven -density 0.35 -pad_left 1 -pad_right 1 -keep_resize_below_overflow 0
l2_strip_release
set block [ord::get_db_block]

# Scan chains 32 to 39
# The top's scan flops are cut into eight bands of equal count from south to north, one chain each,
# and a chain runs west to east along its band, from its scan_in on the west edge to its scan_out on
# the east edge. Chains 0 to 31 are the banks' own and pass through the top on wires alone.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
set first_chain 32
set chains 8
set tie_nets {}
for {set band 0} {$band < $chains} {incr band} {
    set chain [expr {$first_chain + $band}]
    set members [lrange $flops [expr {$band * $total / $chains}] [expr {($band + 1) * $total / $chains - 1}]]
    set order [lmap flop [lsort -integer -index 1 $members] { lindex $flop 0 }]

    # No chain may end on a synchronizer's first stage.
    set last [expr {[llength $order] - 1}]
    while {[string match {*sync_first*} [[lindex $order $last] getName]] && $last > 0} { incr last -1 }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
            $output connect $previous
        }
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {[$scan_out getNet] ne "NULL"} { lappend tie_nets [$scan_out getNet] }
    $scan_out disconnect
    $scan_out connect $previous
    puts "scan chain $chain: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# The tie cells that held scan_out low in the RTL drive nothing now.
# By name, since handles sort by address, which changes with the environment.
foreach tie_net [lmap name [lsort -unique [lmap net $tie_nets { $net getName }]] { $block findNet $name }] {
    if {[llength [$tie_net getBTerms]] > 0} continue
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal] && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {[llength [$tie_net getITerms]] == 0} { odb::dbNet_destroy $tie_net }
}
global_connect

write_db $::env(TOP_RESULTS)/global_place.odb
