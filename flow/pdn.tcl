# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails and TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -spacing 35.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM stripes. Metal5 carries every signal that crosses an SRAM, so the
# stripes take at most a sixth of its tracks there. Each VDD stripe set is
# spaced to cross both the periphery VDD! and the array VDDARRAY! pins in
# either orientation.
define_pdn_grid -name sram_data -macro -cells RM_IHPSG13_1P_256x48_c2_bm_bist -halo {4 4 4 4} -grid_over_boundary
add_pdn_stripe -grid sram_data -layer Metal5 -width 1.2 -pitch 29.0 -spacing 13.3 -offset 5.0 -starts_with POWER
add_pdn_connect -grid sram_data -layers {Metal4 Metal5}
add_pdn_connect -grid sram_data -layers {Metal5 TopMetal1}

define_pdn_grid -name sram_tag -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -halo {4 4 4 4} -grid_over_boundary
add_pdn_stripe -grid sram_tag -layer Metal5 -width 1.2 -pitch 22.5 -spacing 10.05 -offset 10.0 -starts_with POWER
add_pdn_connect -grid sram_tag -layers {Metal4 Metal5}
add_pdn_connect -grid sram_tag -layers {Metal5 TopMetal1}
