# l15_top constraints for the modes func and shift, in ps and fF

if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}

# Core clock
# The generator is a black box, so core_clk starts at its output pin and not at a port.
create_clock -name core_clk -period 1111 [get_pins u_clkgen/clk_out]

# Reference clock
create_clock -name ref_clk -period 10000 [get_ports ref_clk]

# Test clock and the test clock mux
if {$mode eq "shift"} {
    create_clock -name test_clk -period 10000 [get_ports test_clk]

    # Shift runs on test_clk alone: the mux at the generator output passes test_clk, and every
    # chain shifts.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Functional clocking: the mux passes core_clk, and no register is in shift.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Forwarded link clock
# link_clk carries the mux's clock to the units and the L2 from a leaf of the balanced tree beside
# the port registers. It gets a generated clock and not an output delay, because it is a clock to
# them (an output delay would time the clock as data). The port budgets below count from the
# registers' mean arrival, which that leaf matches within port skew.
if {$mode eq "shift"} {
    create_generated_clock -name link_clk -source [get_ports test_clk] -divide_by 1 [get_ports link_clk]
} else {
    create_generated_clock -name link_clk -source [get_pins u_clkgen/clk_out] -divide_by 1 [get_ports link_clk]
}

# Clock quality
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so they carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Functional ports
if {$mode eq "func"} {
    set outside [at_mean_arrival core_clk]

    # Texture request and return
    set texture_in [get_ports {tu*_req_valid tu*_req_addr tu*_req_word tu*_req_tag tu*_ret_credit}]
    set texture_out [get_ports {tu*_req_ready tu*_ret_valid tu*_ret_data tu*_ret_tag}]
    set_input_delay {*}$outside -max 450 $texture_in
    set_input_delay {*}$outside -min 0 $texture_in
    set_output_delay {*}$outside -max 450 $texture_out
    set_output_delay {*}$outside -min 0 $texture_out

    # Texture invalidate
    set invalidate_in [get_ports {tu*_inv_ready tu*_inv_ack}]
    set invalidate_out [get_ports {tu*_inv_valid tu*_inv_addr}]
    set_input_delay {*}$outside -max 500 $invalidate_in
    set_input_delay {*}$outside -min 0 $invalidate_in
    set_output_delay {*}$outside -max 500 $invalidate_out
    set_output_delay {*}$outside -min 0 $invalidate_out

    # L2 link
    set l2_in [get_ports {l2_req_ready l2_fill_valid l2_fill_id l2_fill_beat l2_fill_data l2_cmd_valid l2_cmd_data}]
    set l2_out [get_ports {l2_req_valid l2_req_addr l2_req_id l2_fill_credit l2_cmd_ready l2_cmd_ack}]
    set_input_delay {*}$outside -max 600 $l2_in
    set_input_delay {*}$outside -min 0 $l2_in
    set_output_delay {*}$outside -max 600 $l2_out
    set_output_delay {*}$outside -min 0 $l2_out

    # Scan ports, idle in this mode
    set_input_delay {*}$outside -max 450 [get_ports scan_in]
    set_input_delay {*}$outside -min 0 [get_ports scan_in]
    set_output_delay {*}$outside -max 450 [get_ports scan_out]
    set_output_delay {*}$outside -min 0 [get_ports scan_out]

    # Every scan_in port drives only the SI pin of its chain's first flop, at the top or in a bank,
    # and an SDFH takes SI only while SE is high. scan_en is held at 0 above, but the bank's Liberty
    # view keeps its scan_in setup arc unconditional, so the path is cut here. It is timed in shift.
    set_false_path -from [get_ports scan_in]

    # scan_out carries the last flop of each chain, which the tester samples only while shifting,
    # so nothing outside reads it in this mode. It is timed in shift.
    set_false_path -to [get_ports scan_out]
}

# Shift ports
# Every data port is timed against test_clk at 40% of its period, since the tester drives and
# samples them all while the chains shift.
if {$mode eq "shift"} {
    set outside [at_mean_arrival test_clk]
    set shift_in [get_ports {tu*_req_valid tu*_req_addr tu*_req_word tu*_req_tag tu*_ret_credit
        tu*_inv_ready tu*_inv_ack l2_req_ready l2_fill_valid l2_fill_id l2_fill_beat l2_fill_data
        l2_cmd_valid l2_cmd_data scan_in}]
    set shift_out [get_ports {tu*_req_ready tu*_ret_valid tu*_ret_data tu*_ret_tag tu*_inv_valid
        tu*_inv_addr l2_req_valid l2_req_addr l2_req_id l2_fill_credit l2_cmd_ready l2_cmd_ack scan_out}]
    set_input_delay {*}$outside -max 4000 $shift_in
    set_input_delay {*}$outside -min 0 $shift_in
    set_output_delay {*}$outside -max 4000 $shift_out
    set_output_delay {*}$outside -min 0 $shift_out
}

# Generator settings into u_clkgen/cfg
# The settings registers are written on the core clock and held steady for at least two ref_clk
# cycles before the generator leaves reset and captures them, so the crossing is static. Its delay
# is bounded to one core cycle and its hold is not checked.
set_max_delay 1111 -ignore_clock_latency -to [get_pins u_clkgen/cfg*]
# Hold of the static settings, as above.
set_false_path -hold -to [get_pins u_clkgen/cfg*]

# Lock into its synchronizer
# lock is asynchronous to every clock and enters a two-stage synchronizer. The bound keeps the
# route to the first stage short, and hold has no meaning here.
set_max_delay 1111 -ignore_clock_latency -from [get_pins u_clkgen/lock]
# Hold of the asynchronous lock, as above.
set_false_path -hold -from [get_pins u_clkgen/lock]

# Core reset
# rst_n is asynchronous and enters the reset synchronizer, so only its route is bounded.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# Hold of the asynchronous rst_n, as above.
set_false_path -hold -from [get_ports rst_n]

# Generator reset
# cg_rst_n is asynchronous and enters the generator's reset synchronizer, whose two flops it clears at
# once and which releases u_clkgen/rst_n on the second ref_clk edge after cg_rst_n rises. That release
# runs from the second stage on ref_clk and is timed against the generator's setup and hold on ref_clk
# like any other path of that clock. From the port only the route is bounded: its rise ends the clear
# at any phase of ref_clk, which the two stages are there to take (the second stage takes the first's
# 0 in that cycle), and its fall resets the generator at once, which the generator takes at that
# ref_clk edge or the next while cg_rst_n stays low for its four reference cycles.
set_max_delay 1111 -ignore_clock_latency -from [get_ports cg_rst_n]
# Removal and hold of the asynchronous cg_rst_n, as above.
set_false_path -hold -from [get_ports cg_rst_n]

# Droop warning
if {$mode eq "func"} {
    # The warning is valid 150 ps after a clk_out edge, and the first droop register sits on the
    # balanced tree about 450 ps later, so it must take the warning of that same edge and not of the
    # next one. Setup is therefore checked at the launching edge (from 150 ps against the register's
    # insertion), and hold stays at its default, against the warning's change at the next edge.
    set_multicycle_path 0 -setup -through [get_pins u_clkgen/droop]
} else {
    # In shift the droop register is clocked by test_clk while the generator still runs, so the
    # warning crosses from core_clk. Shift never uses it, and the route keeps its functional bound.
    set_max_delay 1111 -ignore_clock_latency -through [get_pins u_clkgen/droop]
    # Hold of the droop crossing in shift, as above.
    set_false_path -hold -through [get_pins u_clkgen/droop]
}

# Bank command address
# cmd_addr is the command decoder's argument register, loaded only at an accepting edge. At that edge
# the decoder is idle, so no bank's cmd_valid is high in the next cycle, and l2_cmd_ready is low, so
# the register cannot load again at the next edge. cmd_valid rises at the next edge at the earliest,
# and a bank takes cmd_addr with it one edge later still: the address has two cycles. The bank's
# boundary register also takes cmd_addr at the edge in between, but the bank reads that copy only
# with cmd_valid, which is low there. Hold stays at the launching edge.
if {$mode eq "func"} {
    set_multicycle_path 2 -setup -to [get_pins {u_bank*/cmd_addr[*]}]
    # Hold of the two-cycle bank command address, as above.
    set_multicycle_path 1 -hold -to [get_pins {u_bank*/cmd_addr[*]}]
}

# Partition pins
# With FILL_ENTRIES at 4 a bank drives miss_entry[2] from a tie cell, so its abstract has no arc from
# clk to that pin and the top's miss buffers would see an unclocked input. The pin is held at its
# constant; this line goes if FILL_ENTRIES rises above 4.
set_case_analysis 0 [get_pins {u_bank*/miss_entry[2]}]
