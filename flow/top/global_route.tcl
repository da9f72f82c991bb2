# l15_top global route with repair on its estimate

source flow/top/corners.tcl
read_db $::env(TOP_RESULTS)/cts.odb
set ::clock_tree_built 1
read_sdc constraints/l15_top.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}]

# Global route
# Signals on M2 to M7 and clocks on M4 to M7. M1 is left to the cells' pins, and nothing of the top
# goes above M7, which the grid keeps for itself.
set_routing_layers -signal M2-M7 -clock M4-M7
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
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $::env(TOP_RESULTS)/route_congestion.rpt -verbose

# The port budgets count from the register nearest the mean clock arrival, which the SDC picks
# when it is read, so it is read again on the global-route estimate.
estimate_parasitics -global_routing
read_sdc constraints/l15_top.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Repair
# None here. At global route repair_timing made no progress in 15 minutes on 434 failing endpoints,
# each move rerouting its nets, and the incremental route after a slew repair had not ended after 47
# minutes (top_route_1), so every repair is left to the ECO on extracted parasitics.
use_bank_abstract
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
