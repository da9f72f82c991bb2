# l15_top global route with repair on its estimate

source flow/top/corners.tcl
source flow/top/legalize.tcl
read_db $::env(TOP_RESULTS)/cts.odb
set ::clock_tree_built 1
read_sdc constraints/l15_top.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source $platform/setRC.tcl
# M7 runs over the banks between their own top layers and the grid's M8 straps, where top_route_45's
# extraction gave its crossing nets 22% more capacitance than this stage's estimate at the median and
# 71% at the 90th percentile (2,045 nets; the platform's M7 figure is the lowest of all its layers).
# The estimate takes the capacitance per micron 40% higher on M7, so that the repair sizes the
# crossings for the route they get.
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance [expr {1.47030E-01 * 1.4}]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}]

# Global route
# Signals on M2 to M7. M1 is left to the cells' pins, and nothing of the top goes above M7, which
# the grid keeps for itself. Clock nets that drive no register, the trunk and the upper levels of
# the trees, stay on M6 and M7: on M4 the trunk's feed had 18.8 ohm a micron extracted against 12 on
# M6, and its five segments took 54 ps each (top_final_3).
set_routing_layers -signal M2-M7 -clock M6-M7
# The platform's 25% adjustment left the congestion rounds at 2.5 minutes each with no end in sight
# (top_route_1). At 10%, ten rounds left 349 overflowing edges on M2, M4 and M6 for the detailed router.
set_global_routing_layer_adjustment M2-M7 0.1

# Half of the detailed router's markers on the first routed top were on M2, in the middle of the
# south strip, where long east-west wires shared M2 with the pins of the crossbars' cells
# (top_final_1). M2 and M3 are held back for the cells, so that long wires take M4 and M6.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3

source flow/top/bank_routing_view.tcl
use_bank_routing_view {SS FF}

# Trunk layers
# Every trunk net must keep its rule and lie on M6 and M7 but for its pin stacks, or the stage
# fails: at most a tenth of its guides may be on M4 and M5, which have 1.6 to 1.7 times M6's
# resistance. The register trees' branches and feeds carry no rule and are only reported.
proc trunk_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp {^(trunk_|register_feed_|register_branch_)} [$net getName]] && ![string match trunk_tap_* [$net getName]]} { lappend nets $net }
    }
    return $nets
}
proc trunk_layer_check {} {
    set failed 0
    foreach net [trunk_nets] {
        set lengths {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
        }
        set total 0
        set low 0
        dict for {layer length} $lengths {
            incr total $length
            if {$layer in {M4 M5}} { incr low $length }
        }
        set rule [expr {[$net getNonDefaultRule] eq "NULL" ? "none" : [[$net getNonDefaultRule] getName]}]
        set share [expr {$total > 0 ? double($low) / $total : 1.0}]
        puts [format "trunk net %-32s rule %-5s guides %s, on M4 and M5 %.0f%%" [$net getName] $rule \
            [join [lmap {layer length} $lengths { format "%s %.1f" $layer [ord::dbu_to_microns $length] }] ", "] [expr {100 * $share}]]
        if {[string match trunk_* [$net getName]] && ($share > 0.1 || $rule eq "none")} { set failed 1 }
    }
    return $failed
}

# Trunk first
# The trunk is routed alone, with every other net held back as special, so that no congestion
# round can take its rule off: routed with the rest, the north spine lost its rule (GRT-0273) in
# top_route_5 and again in top_route_6. Its guides are kept for the detailed router, which routes
# it with its rule; the full route below routes it once more only for the timing estimate and
# the other nets' capacity.
set held {}
set trunk [lmap net [trunk_nets] { $net getName }]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getName] in $trunk} continue
    $net setSpecial
    lappend held $net
}
global_route -verbose
foreach net $held { $net clearSpecial }
set trunk_guides {}
foreach net [trunk_nets] {
    dict set trunk_guides [$net getName] [lmap guide [$net getGuides] {
        list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isConnectedToTerm]
    }]
}
puts "trunk routed alone:"
if {[trunk_layer_check]} { error "the trunk routed alone lies on M4 and M5 or has no rule" }

# Every net
# The trunk is routed here again, with its rule, for the timing estimate and the other nets'
# capacity. At the default rule the route left 557 overflowing edges against 259, and the estimate
# -415.9 ps of setup against -180.2 (top_route_8). The register and gate trees' upper nets may take
# M4 and M5 here: held to M6 and M7 they left 47 overflowing edges beside bank 1's miss pins, where
# a miss buffer's gated entries have their roots (top_route_10), and with M4 and 30 congestion rounds
# allowed none were left, in 4 minutes (top_route_11).
# The trunk keeps M6 and M7 through its own guides, restored below.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $::env(TOP_RESULTS)/route_congestion.rpt -verbose

# The register trees' leaves are balanced again on this route (flow/top/route_balance.tcl).
source flow/top/route_balance.tcl
balance_on_route

# The port budgets count from the register nearest the mean clock arrival, which the SDC picks
# when it is read, so it is read again on the global-route estimate.
estimate_parasitics -global_routing -spef_file $::env(TOP_RESULTS)/global_route.spef
read_sdc constraints/l15_top.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Repair on the global route
# Slew, setup and hold are repaired here, so that the ECO on the routed database gets only the last
# few. The full repair on the routed database sent 2,636 nets back to the detailed router and left
# 12,332 markers after its first round (top_final_3). scan_en is free, so the shift paths into the
# scan inputs get their hold repair with the functional ones. On the route estimate itself the
# resizer routes every net it changes at once, and on this die each repeater ran the router again
# over the whole grid (GlobalRouter::updateDirtyRoutes under RepairDesign::makeRepeater), so the slew
# repair had made no progress after 25 minutes (top_route_8). The route's parasitics are therefore
# read back as a SPEF, as the ECO reads the extracted ones, and one incremental route takes every net
# that the repair and the legalizer changed. The estimator is first set back to placement, since
# with the route as its source it still routed every changed net at once (top_route_9). Nets that
# the repair changes therefore carry the placement estimate until the route is estimated again below.
# Margins for the detailed route
# Routed and extracted, top_route_45 read hold 29.6 ps worse than this stage's estimate on its worst
# endpoint (+14.4 against -15.2 ps at SS, tu2_req_addr[3] into port 2's skid register, whose gated
# clock came later on the routed leaves), and 86 pins over the slew limit that the estimate had
# under it with 20% to spare; long nets there carried 12% more capacitance extracted than estimated
# at the median and 53% at the 90th percentile (runs/top_route_45.rst); most of those pins are at the
# far ends of M7 crossings, whose capacitance the estimate now raises (above). Slew and capacitance
# keep 20% to spare: with 35% the command's argument bits ran along the north strip through chains of
# up to twelve BUFx3 on their way to the banks, -75.5 ps into bank 3 on the estimate (top_route_54). Hold is repaired to 15 ps by the resizer and padded to 30 ps at every endpoint whose
# setup slack can take it: with the resizer's own margin at 30 ps, its hold buffers filled the L2
# fill's input paths, twelve on l2_fill_id[5], and setup on the estimate went from -16.0 to -51.2 ps
# (top_route_50). The resizer may add up to a tenth of the cells as hold buffers: at a twentieth, the
# first repair stopped after 3,326 (RSZ-0060, top_route_53).
set route_hold_margin 30
set route_slew_margin 20
estimate_parasitics -placement
foreach corner {SS FF} { read_spef -corner $corner $::env(TOP_RESULTS)/global_route_$corner.spef }
set constants [concat [get_ports test_mode] [get_pins {u_bank*/miss_entry[2]}]]
source flow/top/buffer_chains.tcl
set chain_nets [remove_buffer_chains 3 300]
global_route -start_incremental
reroute_nets $chain_nets
unset_case_analysis $constants
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
set_case_analysis 0 $constants
repair_timing -setup -setup_margin 5 -repair_tns 50 -skip_buffer_removal -max_passes 20
repair_timing -hold -hold_margin 15 -max_buffer_percent 10
source flow/top/hold_pad.tcl
pad_hold $route_hold_margin 3
# The hold buffers and pads cost setup, which the repair takes back here (6.5 ps, top_route_35).
repair_timing -setup -setup_margin 5 -repair_tns 50 -skip_buffer_removal -max_passes 20
legalize_off_banks
global_route -end_incremental -congestion_report_file $::env(TOP_RESULTS)/route_congestion_repair.rpt

# Second repair on the repaired route
# The nets that the first repair changed carried the placement estimate, which read setup 28 ps better
# than the route then gave (-20.5 against -48.4 ps, top_route_30), so the repair runs once more on the
# route's estimate of the repaired netlist, with the reference register picked again.
estimate_parasitics -global_routing -spef_file $::env(TOP_RESULTS)/global_route_repair.spef
read_sdc constraints/l15_top.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
estimate_parasitics -placement
foreach corner {SS FF} { read_spef -corner $corner $::env(TOP_RESULTS)/global_route_repair_$corner.spef }
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 50 -skip_buffer_removal -max_passes 20
repair_timing -hold -hold_margin 15 -max_buffer_percent 10
pad_hold $route_hold_margin 3
legalize_off_banks
global_route -end_incremental -congestion_report_file $::env(TOP_RESULTS)/route_congestion_repair_2.rpt
check_placement -verbose
use_bank_abstract

# The trunk's own guides and rule go back for the detailed router.
set trunk_rule [[ord::get_db_block] findNonDefaultRule trunk]
foreach net [trunk_nets] {
    $net clearGuides
    foreach guide [dict get $trunk_guides [$net getName]] {
        lassign $guide layer via_layer box terminal
        [odb::dbGuide_create $net $layer $via_layer $box 0] setIsConnectedToTerm $terminal
    }
    if {[string match trunk_* [$net getName]]} { $net setNonDefaultRule $trunk_rule }
}
puts "trunk guides for the detailed router:"
if {[trunk_layer_check]} {
    write_db $::env(TOP_RESULTS)/global_route_failed.odb
    error "a trunk net lies on M4 and M5 or lost its rule"
}
write_db $::env(TOP_RESULTS)/global_route.odb

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators


# Congestion map after repair
set congestion_csv global_route_congestion.csv
source flow/top/congestion.tcl
