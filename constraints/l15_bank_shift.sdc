# l15_bank, scan shift mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Clock
create_clock -name test_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Test controls
# test_mode is static in test. scan_en is left free, because it changes between shift and capture at test_clk speed.
set_case_analysis 1 [get_ports test_mode]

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
# Every port path gets 40% of the test clock (4000 ps) outside the bank.
set outside [at_mean_arrival test_clk]
set inputs [lsearch -all -inline -not -exact [all_inputs -no_clocks] [get_ports test_mode]]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
