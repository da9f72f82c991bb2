# l15_bank, functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Clock
create_clock -name core_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test controls
# Functional mode holds scan shift off and the clock gates' test enable low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The abstract for the top is written without a driving cell, which would otherwise be counted into every arc.
if {![info exists ::env(BANK_ABSTRACT)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# The SRAMs have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]

# Port budgets
# Every port is registered at both ends, and the top takes 60% of the period (667 ps) for its side of the path.
set outside [at_mean_arrival core_clk]

# Request, return and invalidate (south edge)
set south_in [get_ports {req_valid req_addr* req_word* req_tag* req_unit* ret_grant* inv_credit inv_ack*}]
set south_out [get_ports {req_credit ret_slot* ret_valid ret_unit* ret_tag* ret_data* inv_valid inv_addr* inv_units*}]
set_input_delay {*}$outside -max 667 $south_in
set_input_delay {*}$outside -min 0 $south_in
set_output_delay {*}$outside -max 667 $south_out
set_output_delay {*}$outside -min 0 $south_out

# Fill, miss and command (north edge)
set north_in [get_ports {fill_* miss_credit cmd_valid cmd_op* cmd_addr* cmd_release}]
set north_out [get_ports {miss_valid miss_addr* miss_entry* cmd_done}]
set_input_delay {*}$outside -max 667 $north_in
set_input_delay {*}$outside -min 0 $north_in
set_output_delay {*}$outside -max 667 $north_out
set_output_delay {*}$outside -min 0 $north_out

# Reset, configuration and droop warning
set control_in [get_ports {rst_n cfg_way_disable* droop_warn}]
set_input_delay {*}$outside -max 667 $control_in
set_input_delay {*}$outside -min 0 $control_in

# Scan chains, idle in this mode but timed like any other port
set_input_delay {*}$outside -max 667 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 667 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
