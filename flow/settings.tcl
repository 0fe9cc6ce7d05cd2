# KIT
# Views come from the flow platform, which the sign-off reads too.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_256x48_c2_bm_bist
set sram_lef $platform/lef/$sram_master.lef
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(FLOW_VIEWS)/${sram_master}_slow_1p08V_125C.lib]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1
                    sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1
                    sg13g2_dllr_1 sg13g2_dllrq_1}

# FLOORPLAN
set site CoreSite
set row_height 3.78
set site_width 0.48
set target_utilization 0.53
set aspect_ratio 1.6
set core_margin_x 10.08
set core_margin_y 11.34
# Frozen outline {width height} in um; empty sizes the die from the synthesized area.
set die_size {}
set macro_halo 20.0
set cov_channel 150.0
set mouth_depth 40.0
set feature_reach 300.0
set capture_depth 40.0
set capture_segment 75.0
set sequencer_cells {*u_preintegrator.u_sequencer.*}
set sequencer_depth 150.0

# PINS
set pin_layer_west_east Metal3
set pin_layer_south_north Metal2
set feature_pin_pitch 1.26

# POWER GRID
set core_strap_pitch 100.8
set core_strap_width 2.2
set sram_strap_pitch 24.0
set sram_strap_width 2.0

# PLACEMENT
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set place_density 0.60

# SCAN
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set core_chains 8
set register_chain 8
