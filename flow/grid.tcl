# Power grid: Metal1 rails, Metal5 straps over the SRAMs, TopMetal1 straps as the block's supply pins

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rows and supply pins
# Metal5 straps run only over the SRAMs. Across the rows they would be parallel to the rails
# with no vertical layer between, and pdngen then fails to repair the rail channels (PDN-0179).
set topmetal1_width 5.0
set topmetal1_pitch 100.0
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset 25.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM supply pins on Metal4, crossed by Metal5 straps
set metal5_width 2.0
set metal5_pitch 40.0
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} -grid_over_boundary -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
