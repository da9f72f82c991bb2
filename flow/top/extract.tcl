# l15_top extraction of the routed database, in a session of its own

source flow/top/corners.tcl
read_db $::env(TOP_RESULTS)/route.odb
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TOP_RESULTS)/route.spef
