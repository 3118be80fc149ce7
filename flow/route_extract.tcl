# Parasitics of the routed database, for the post-route repair
# Extraction runs in a session of its own, because it reorders the wires it reads and the
# router then refuses them (DRT-1010).
read_db $::env(RESULTS_DIR)/5_route.odb

# The platform's setRC.tcl leaves the database with a tenth of the kit's via resistances, which
# sign-off sets back before it extracts
dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_route.spef
