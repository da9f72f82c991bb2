# Functional constraints for the flow's own stages, with scan_en left free

read_sdc constraints/l15_bank_func.sdc

# The sign-off SDC holds scan_en at 0, which leaves its 4,900-pin net unbuffered and the SI paths without hold
# repair. The flow frees it. Its setup is judged at test_clk in the shift mode, but its hold to the SE pins is the
# same at either clock, so the flow times that with the shift mode's input delay of 0 from the mean arrival.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -max 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
