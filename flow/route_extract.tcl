# Parasitics of the routed database, for the post-route repair
# Extraction runs in a session of its own, because it reorders the wires it reads and the
# router then refuses them (DRT-1010).
read_db $::env(RESULTS_DIR)/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_route.spef
