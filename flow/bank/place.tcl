# l15_bank placement: port buffers, repair and detailed placement

source flow/bank/settings.tcl
source flow/bank/libs.tcl
read_db $build/global_place.odb
source flow/bank/flow_constraints.tcl
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
file mkdir $build/reports

# Port buffers and electrical repair
buffer_ports
estimate_parasitics -placement
repair_design

# Setup repair
# Hold is repaired after the clock tree, where the SRAM inputs' 50 ps get their buffers.
repair_timing -setup -setup_margin 0 -repair_tns 100

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Congestion estimate
global_route -allow_congestion -congestion_iterations 30 -verbose -congestion_report_file $build/reports/place_congestion.rpt

# Supplies of the cells added here
global_connect

# Reports
report_worst_slack -max > $build/reports/place_wns.rpt
report_tns > $build/reports/place_tns.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $build/reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.rpt
utl::redirectFileBegin $build/reports/place_area.rpt
report_design_area
utl::redirectFileEnd
utl::redirectFileBegin $build/reports/place_cells.rpt
report_cell_usage
utl::redirectFileEnd

write_db $build/place.odb
write_verilog $build/place.v
