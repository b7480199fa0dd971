# Parasitics of a routed database for the ECO stage, in a session that writes no database
source flow/backend_open.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUTPUT)
