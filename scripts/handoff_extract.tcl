# SPEF of one level's final database at one corner, in a session of its own

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(HANDOFF_ODB)

# The kit has one set of extraction rules, at model index 0, so every corner is extracted with it and the
# three SPEF files carry the same parasitics.
define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
