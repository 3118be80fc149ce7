# Power grid of asd_top

# Supply nets
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) both run from the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails under the rows and TopMetal1 straps upright across the whole core, joined by via
# stacks. The block's supply pins are the TopMetal1 straps, and TopMetal2 is left to the chip.
# Metal5 straps run parallel to the rails, so over the rows they would cut every rail below them
# off from TopMetal1. They are used over the macros only.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The macros' supply pins run upright on Metal4: VDD! over the bottom 39 um of the outline (the
# top in MX), VDDARRAY! over the array and VSS! over the full height. Horizontal Metal5 straps
# every 30 um per net cross all three in either orientation and tie them to TopMetal1.
define_pdn_grid -name sram -macro -voltage_domains CORE -halo {0 0 0 0} \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.0 -spacing 13.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
