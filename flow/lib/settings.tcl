# PLATFORM
set platform_dir $::env(PLATFORM_DIR)
set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set sram_master  RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_lef     $platform_dir/lef/$sram_master.lef

set corners {slow fast}
set corner_libs(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set corner_libs(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set sram_libs(slow)   $platform_dir/lib/${sram_master}_slow_1p08V_125C.lib
set sram_libs(fast)   $platform_dir/lib/${sram_master}_fast_1p32V_m55C.lib

# Typical is not timed in the flow, only written as a view of the partition for sign-off
set corner_libs(typ)  [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set sram_libs(typ)    $platform_dir/lib/${sram_master}_typ_1p20V_25C.lib

# Gating cells and the double-drive flops are kept for the RTL's own instances only
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2}

set power_net  VDD
set ground_net VSS

# FLOORPLAN
set site       CoreSite
set site_width 0.48
set row_height 3.78

# OUTLINE
# The top's die width sets the partition's: four partitions, two plain channels, the spine and a
# strip of rows with a halo at each end fill it
set outline_width 4499.52
set plain_channel 29.76   ;# codec0 to codec1 and codec2 to codec3, no wider than 30 um
set spine_width   250.08  ;# codec1 to codec2
set side_strip    20.0
set macro_halo    4.0
set core_inset_x  4.80
set core_inset_y  3.78

# Tracks on the cells' grid rather than the platform's, so pins and vias line up
set track_pitch_x 0.48
set track_pitch_y 0.42
set top_track(TopMetal1) {1.64 2.28}
set top_track(TopMetal2) {2.0 4.0}

# PLACEMENT
set tie_cells {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO}
set scan_enable_buffer sg13g2_buf_4
set port_buffer sg13g2_buf_2
set scan_enable_fanout 24

# CLOCK TREE
set cts_buffers      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer  sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_max_skew     0.15

# TIMING REPAIR
set setup_margin 0.0
set place_setup_margin 0.05
set hold_margin  0.05

# ROUTING
set route_adjust(Metal2) 0.65
set route_adjust(Metal3) 0.5
set route_adjust(Metal4) 0.15
set route_adjust(Metal5) 0.15
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
