# Scan capture of the 150 MHz grade: as the 137 MHz grade, with the crossing bounds at 6.667 ns.
set clk_period 40.0
set reg_clk_period 40.0
set scan_level 1
set scan_enable_free 1
source [file join [file dirname [info script]] kampen_ipu.sdc]

set core_arrival [at_mean_arrival clk]
set register_arrival [at_mean_arrival reg_clk]

# CLK: SCAN CHAINS 0 TO 7 AND FUNCTIONAL PORTS
set core_inputs [get_ports {imu_valid imu_data[*] m_axis_tready feat_in_valid feat_in_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {imu_ready m_axis_tdata[*] m_axis_tvalid m_axis_tlast feat_out_valid feat_out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_arrival -max 10.0 $core_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_inputs
set_output_delay {*}$core_arrival -max 10.0 $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs

# REG_CLK: SCAN CHAIN 8 AND REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[8]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[8]}]
set_input_delay {*}$register_arrival -max 10.0 $register_inputs
set_input_delay {*}$register_arrival -min 0.0 $register_inputs
set_output_delay {*}$register_arrival -max 10.0 $register_outputs
set_output_delay {*}$register_arrival -min 0.0 $register_outputs

# SCAN ENABLE
# Both clocks come from the tester with the same edges, and scan_en must settle around whichever one it
# pulses, so the input is timed against both.
set_input_delay {*}$core_arrival -max 10.0 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0.0 [get_ports scan_en]
set_input_delay {*}$register_arrival -max 10.0 [get_ports scan_en] -add_delay
set_input_delay {*}$register_arrival -min 0.0 [get_ports scan_en] -add_delay

# CROSSINGS BETWEEN CLK AND REG_CLK
# The handshake's registers cross as in the functional mode, with a bound on wire and logic and no hold
# check, because the capture procedure pulses one clock domain at a time. The bounds start at the registers
# only, so that scan_en keeps its budgets against both clocks.
set_max_delay 6.667 -ignore_clock_latency -from [all_registers -clock reg_clk] -to [get_clocks clk]
set_max_delay 6.667 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks reg_clk]
set_false_path -hold -from [all_registers -clock reg_clk] -to [get_clocks clk]
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks reg_clk]

# RESETS
# The bypass multiplexers hand both resets straight to every flop, and the tester holds them inactive
# through the capture, so the mode holds them as in scan shift.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]
