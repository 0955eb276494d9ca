# Parasitics of the routed database
source flow/scripts/load.tcl
load_corners 8_route
progress "extract_parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/8_route.spef
