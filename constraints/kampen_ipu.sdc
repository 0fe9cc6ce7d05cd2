source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk reg_clk}]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# The mode holds scan_mode, low in the functional mode and high in scan shift and capture.
set_case_analysis $scan_level [get_ports scan_mode]
if {![info exists scan_enable_free]} { set scan_enable_free 0 }
if {!$scan_enable_free} {
  # The mode holds scan_en at the level of scan_mode. Only capture leaves it free, to time its launch.
  set_case_analysis $scan_level [get_ports scan_en]
}

# DRIVERS AND LOADS
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]
