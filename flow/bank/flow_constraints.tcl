# Functional constraints for the flow's own stages, with scan_en and test_mode left free

read_sdc constraints/l15_bank_func.sdc

# The sign-off SDC holds scan_en at 0, which leaves its 4,900-pin net unbuffered and the SI paths without hold
# repair. The flow frees it. Its setup is judged at test_clk in the shift mode, but its hold to the SE pins is the
# same at either clock, so the flow times that with the shift mode's input delay of 0 from the mean arrival.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -max 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Under the sign-off's case analysis the SRAM hold gate on test_mode and scan_en drives a constant, and repair_design
# leaves such a net alone, although its wire to all six SRAMs' enable gates breaks the slew limit. The flow frees
# test_mode as well, so that the net is buffered. test_mode is static in both modes, so none of its own paths is timed.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
