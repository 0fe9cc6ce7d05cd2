# Functional mode of the 150 MHz grade: clk at 6.667 ns. The port delays are those of the 137 MHz grade,
# since they are the neighbours' delays, and the crossing and reset bounds are one core period.
set clk_period 6.667
set reg_clk_period 20.0
set scan_level 0
source [file join [file dirname [info script]] kampen_ipu.sdc]

set core_arrival [at_mean_arrival clk]
set register_arrival [at_mean_arrival reg_clk]

# CLK: IMU PORT
set_input_delay {*}$core_arrival -max 2.9 [get_ports {imu_valid imu_data[*]}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {imu_valid imu_data[*]}]
set_output_delay {*}$core_arrival -max 2.9 [get_ports imu_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports imu_ready]

# CLK: AXI4-STREAM PORT
set_input_delay {*}$core_arrival -max 3.65 [get_ports m_axis_tready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_arrival -max 3.65 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# CLK: FEATURE BUS
set_input_delay {*}$core_arrival -max 3.3 [get_ports {feat_in_valid feat_in_data[*]}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {feat_in_valid feat_in_data[*]}]
set_output_delay {*}$core_arrival -max 3.3 [get_ports {feat_out_valid feat_out_data[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {feat_out_valid feat_out_data[*]}]

# CLK: SCAN CHAINS 0 TO 7
set_input_delay {*}$core_arrival -max 3.65 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_arrival -max 3.65 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# REG_CLK: REGISTER PORT
set_input_delay {*}$register_arrival -max 8.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_arrival -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_arrival -max 8.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_arrival -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# REG_CLK: SCAN CHAIN 8
set_input_delay {*}$register_arrival -max 3.65 [get_ports {scan_in[8]}]
set_input_delay {*}$register_arrival -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_arrival -max 3.65 [get_ports {scan_out[8]}]
set_output_delay {*}$register_arrival -min 0.0 [get_ports {scan_out[8]}]

source [file join [file dirname [info script]] crossings_150.sdc]

# ASYNCHRONOUS RESETS
# Both resets are asserted asynchronously and released through their own synchronizers, so they get a bound
# instead of a budget, and no hold check. The bound reaches only the synchronizers' flops and their scan
# bypass multiplexers, which scan_mode holds on the synchronized reset.
set_max_delay 6.667 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
