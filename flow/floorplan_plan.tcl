# Floorplan targets, read by the floorplan scripts and by scripts/check_floorplan.tcl

# Utilization: standard cells plus macros over the notched core, in percent
set utilization_target 52.0
set utilization_tolerance 2.0

# Spacing around the SRAMs, in um
set macro_keepout 5.0
set routing_channel 40.0
# The buffer and bank columns get a wider channel: the buffer read data and the bank
# data cross it vertically, and at 40 um the global route overflowed over the SRAMs.
set column_channel 100.0
set pin_channel 80.0
set back_gap 0.0

# Spare clusters: grid pitch in um, and their share of the standard-cell area in percent
set spare_pitch 210.0
set spare_share {2.0 3.0}
set spare_reach 300.0

# Signal layers
set signal_layers {Metal2 Metal5}
set forbidden_layers {TopMetal2}

# SRAM roles: master, pattern on the instance path, orientation (pins at the bottom edge in R0)
set macro_plan {
  mask_sram     RM_IHPSG13_1P_256x32_c2_bm_bist {capture_input.*mask_sram}     R0
  buffer_a_low  RM_IHPSG13_1P_256x64_c2_bm_bist {record_buffers.*buffer_a_low}  R0
  buffer_b_low  RM_IHPSG13_1P_256x64_c2_bm_bist {record_buffers.*buffer_b_low}  MX
  buffer_a_high RM_IHPSG13_1P_256x64_c2_bm_bist {record_buffers.*buffer_a_high} R0
  buffer_b_high RM_IHPSG13_1P_256x64_c2_bm_bist {record_buffers.*buffer_b_high} MX
  bank_1        RM_IHPSG13_1P_512x64_c2_bm_bist {density_accumulator.*bank_1}   R0
  bank_0        RM_IHPSG13_1P_512x64_c2_bm_bist {density_accumulator.*bank_0}   MX
  bank_3        RM_IHPSG13_1P_512x64_c2_bm_bist {density_accumulator.*bank_3}   R0
  bank_2        RM_IHPSG13_1P_512x64_c2_bm_bist {density_accumulator.*bank_2}   MX
  extrema_sram  RM_IHPSG13_1P_256x16_c2_bm_bist {extrema_sram}                 MX
}

# Facing pairs across a pin channel (upper R0, lower MX) and pairs abutting back to back
set facing_pairs {
  buffer_a_low buffer_b_low
  buffer_a_high buffer_b_high
  bank_1 bank_0
  bank_3 bank_2
}
set back_to_back_pairs {
  buffer_b_low buffer_a_high
  bank_0 bank_3
}

# Pin edges: west, north_west, north_middle, north_east, east, notch_top, notch_east
set pin_plan {
  west         {sample_valid sample_data[*]}
  notch_top    {record_start}
  notch_east   {capture_flag}
  north_west   {reg_clk reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}
  north_middle {core_clk core_rst_n}
  north_east   {rd_valid rd_last rd_data[*] rd_ready}
  east         {test_mode scan_en scan_in[*] scan_out[*]}
}
