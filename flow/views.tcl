# Hand-off views of one revision: abstract LEF, Verilog, SDC and, for one corner a session, SPEF
# and Liberty. A session holds a single corner, because with several loaded the fast model takes
# the slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
}
read_db $::env(VIEW_ODB)

# Functional constraints. The ports' driving cell of the SDC is counted into every arc of the
# model (about 25 ps), which the integrator should know when reading hold at the top.
set ::clock_tree_built 1
read_sdc $::env(ASD_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

# Parasitics from the platform's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/asd_top_$corner.spef
read_spef $out/asd_top_$corner.spef

write_timing_model $out/asd_top_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $out/asd_top.lef
  write_verilog $out/asd_top.v
  write_sdc $out/asd_top.sdc
}
