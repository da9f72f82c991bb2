# l15_top detailed route and antenna repair

source flow/top/corners.tcl
read_db $::env(TOP_RESULTS)/global_route.odb
set ::clock_tree_built 1
read_sdc constraints/l15_top.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set threads $::env(TOP_THREADS)
set_routing_layers -signal M2-M7 -clock M6-M7

# Detailed route
# The router runs to its own end, 64 rounds (TOP_DRT_ITERS), and stops earlier once it leaves no marker.
set iters $::env(TOP_DRT_ITERS)
set_thread_count $threads
detailed_route -output_drc $::env(TOP_RESULTS)/route_drc.rpt -droute_end_iter $iters -verbose 1

# Antennas
# Each repair adds diodes and needs another detailed route.
for {set round 0} {$round < $::env(TOP_ANTENNA_ROUNDS)} {incr round} {
    if {![check_antennas]} break
    repair_antennas
    detailed_route -output_drc $::env(TOP_RESULTS)/route_drc.rpt -droute_end_iter $iters -verbose 1
}
check_antennas -report_file $::env(TOP_RESULTS)/route_antennas.rpt
write_db $::env(TOP_RESULTS)/route.odb
