set out $env(SYNTH_OUT)
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2

# LIBRARIES
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $env(FLOW_VIEWS)/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
set_dont_use $env(DONT_USE_CELLS)
set_thread_count $env(THREADS)

# DESIGN
# Bits of unpacked arrays are counted over the whole array (tag_pipe[9]), as the sign-off's RTL reader
# names them, so that the rtl check pairs every register by name.
read_rtl -arrays bits -top $env(TOP) {*}$env(RTL_FILES)
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across
read_sdc -read_dir /opt/signoff $env(SDC)

# SYNCHRONIZERS
# Scan stitching keeps each synchronizer's stages together, so the layout needs their instance paths.
set list [open $out/synchronizers.txt w]
foreach cell [get_cells -hierarchical -filter "ref_name =~ *sync*"] {
  puts $list [string map {/ .} [get_full_name $cell]]
}
close $list

# CLOCK GATES
# Gates that the RTL enables permanently would be dropped, and scan needs every one of them.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# SYNTHESIS
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
write_netlist -flat -paths $out/kampen_ipu.v
