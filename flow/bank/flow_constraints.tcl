# Functional constraints for the flow's own stages, with scan_en left free

read_sdc constraints/l15_bank_func.sdc

# The sign-off SDC holds scan_en at 0, which leaves its 4,900-pin net unbuffered and the SI paths without hold
# repair. The flow frees it, and its own timing is judged at test_clk in the shift mode.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
