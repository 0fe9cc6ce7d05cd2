source flow/settings.tcl
set top $::env(TOP)
set corner $::env(HANDOFF_CORNER)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(FLOW_RESULTS)/12_final.def

# EXTRACTION
# The layout is read from its DEF with fresh LEFs, so the vias keep the technology LEF's cut resistance,
# which the flow's wire estimates overwrite in the database.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# CORNER RC
# The platform's rules are nominal only. The kit's maximum and minimum rule sets hold on average 12% more
# and 12% less capacitance than its nominal set. The sign-off times the slow and fast corners with the
# nominal extraction's capacitance scaled by these factors and its resistance kept, and so do the views.
set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
adjust_rc -res_factor 1.0 -cc_factor $capacitance_scale -gndc_factor $capacitance_scale

write_spef $::env(HANDOFF)/${top}_$corner.spef
