# l15_bank routing on M2 to M6 (M1 for pins only): global route with repair, then detailed route

source flow/bank/settings.tcl
set corners {SS FF}
source flow/bank/libs.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
source flow/bank/flow_constraints.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_dont_use $dont_use_cells
file mkdir $build/reports

# Global route
pin_access
global_route -congestion_iterations 30 -congestion_report_file $build/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair on global-route parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_timing.rpt
estimate_parasitics -global_routing
global_connect

report_worst_slack -max > $build/reports/global_route_wns.rpt
report_worst_slack -min >> $build/reports/global_route_wns.rpt
report_tns -max > $build/reports/global_route_tns.rpt
report_tns -min >> $build/reports/global_route_tns.rpt
report_checks -path_delay max -scenes SS -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $build/reports/global_route_paths.rpt

# Clock arrivals on the global route
# A trunk that the router takes the long way round shows here first, so the flops and SRAM clock pins are reported
# at SS without derates, as the bank's share of insertion and skew is judged. The constraints are read again after.
unset_timing_derate
set clock_pins [get_pins -of_objects [get_cells -filter "ref_name=~SDFH*"] -filter "name==CLK"]
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name=~fake*"] -filter "direction==input"]
set sram_pins [lmap pin $sram_pins { expr {[get_property $pin lib_pin_name] in {clk rclk wclk} ? $pin : [continue]} }]
set file [open $build/reports/global_route_clock.rpt w]
foreach group {flops srams} pins [list $clock_pins $sram_pins] {
  set arrivals [lsort -real -index 1 [lmap pin $pins { list [get_full_name $pin] [get_property $pin arrival_max_rise] }]]
  puts $file [format "%s at SS: %.1f ps at %s to %.1f ps at %s, %d pins" $group [lindex $arrivals 0 1] \
    [lindex $arrivals 0 0] [lindex $arrivals end 1] [lindex $arrivals end 0] [llength $arrivals]]
}
close $file
source flow/bank/flow_constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
write_db $build/global_route.odb

# Detailed routing is long, so it starts only when setup is nearly met at global route.
set setup_slack [sta::worst_slack_cmd max]
if {$setup_slack < [sta::time_ui_sta $route_setup_floor]} {
  error [format "setup slack at global route is %.1f ps, below the floor of %.1f ps" [sta::time_sta_ui $setup_slack] \
    $route_setup_floor]
}

# Detailed route
detailed_route -output_drc $build/reports/route_drc.rpt \
  -droute_end_iter 64 -verbose 1

# Antennas
# The kit's technology LEF has no antenna rules, so on ASAP7 this finds nothing.
if {[check_antennas -report_file $build/reports/route_antennas.rpt]} {
  repair_antennas
  detailed_route -output_drc $build/reports/route_drc.rpt \
    -droute_end_iter 64 -verbose 1
}

utl::redirectFileBegin $build/reports/route_area.rpt
report_design_area
utl::redirectFileEnd
write_db $build/route.odb

# Parasitics for the ECO
# Extraction drops the router's patches, so it comes after the database is written. The kit has one set of
# extraction rules, so the same SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
foreach name $corners {
  read_spef -corner $name $build/route.spef
}
report_worst_slack -max > $build/reports/route_wns.rpt
report_worst_slack -min >> $build/reports/route_wns.rpt
report_tns -max > $build/reports/route_tns.rpt
report_tns -min >> $build/reports/route_tns.rpt
