# KIT
# Views come from the flow platform, which the sign-off reads too.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_256x48_c2_bm_bist
set sram_lef $platform/lef/$sram_master.lef
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(FLOW_VIEWS)/${sram_master}_slow_1p08V_125C.lib]
set typ_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $::env(FLOW_VIEWS)/${sram_master}_typ_1p20V_25C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $::env(FLOW_VIEWS)/${sram_master}_fast_1p32V_m55C.lib]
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
# Outline frozen at RTL freeze, {width height} in um, rounded up to the site and row grid (2,123.52 x
# 1,326.78 um); empty sizes the die from the synthesized area.
set die_size {2123.0 1326.0}
set macro_halo 20.0
set cov_channel 150.0
set mouth_depth 40.0
set feature_reach 300.0
set capture_depth 40.0
set capture_segment 75.0
set sequencer_cells {*u_preintegrator.u_sequencer.*}
set sequencer_depth 150.0
set memory_test_cells {u_memory_test.*}
set memory_test_size 240.0
set collar_depth 40.0

# PINS
set pin_layer_west_east Metal3
set pin_layer_south_north Metal2
set feature_pin_pitch 1.26

# POWER GRID
set core_strap_pitch 100.8
set core_strap_width 2.2
# Metal5 straps pair up 26 rows apart, with VSS 13 rows above VDD. At 1.6 um and wider their spacing to
# the rails' via stacks failed.
set core_m5_pitch [expr {26 * $row_height}]
set core_m5_rows_apart 13
set core_m5_width 1.2
set sram_strap_pitch 24.0
set sram_strap_width 2.0

# PLACEMENT
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set place_density 0.60

# CLOCK TREE
# The SRAM clock pins are clocked ahead of the registers' mean by the lead, through one tap buffer each that
# hangs on the register tree within the reach of the pin.
set cts_cluster_size 8
set cts_max_skew 0.2
set cts_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set sram_clock_lead 0.75
set sram_lead_tolerance 0.1
set sram_lead_window_min 0.5
set sram_lead_window_max 1.0
set sram_clock_buffer sg13g2_buf_8
set sram_tap_reach 1400.0
set sram_tap_delay 0.15
set hold_margin 0.1
# The sign-off's slow corner takes 12% more wire capacitance than the nominal rules that the flow estimates
# with, so setup repair on global routes keeps this much in hand for long wires.
set route_setup_margin 0.2

# ROUTING
set route_adjustments {Metal2 0.2 Metal3 0.15 Metal4 0.05 Metal5 0.05}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set route_iterations 64
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# REPORTS
# A tree's registers stay within this skew, and a database whose mean insertion is below the floor has no tree.
set report_max_skew 0.3
set report_min_insertion 0.05
set clock_gate_cell sg13g2_slgcp_1

# SCAN
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set core_chains 8
set register_chain 8
# scan_en tree: buffers by level from the pins up, the last size serving every higher level
set scan_enable_fanout 8
set scan_enable_max_depth 7
set scan_enable_buffers {sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set scan_enable_root sg13g2_buf_16
set scan_enable_hold_delay sg13g2_dlygate4sd3_1

# CLONING
set clone_scope_lanes {*u_mac_array*}
set clone_scope_sequencer {*u_sequencer*}
set clone_max_loads 24
# Groups stay below the limit, because later repairs copy gates and can add a load or two.
set clone_group_loads 20
set clone_inverter sg13g2_inv_2
