set stage_input 1_floorplan
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# SRAM EDGES
# Pins on the south and north edges go between the corner RAMs, and the feature bus between the
# covariance pair and the factor RAMs.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  if {[string match *u_sample_ram_gyro* $name]} { set gap_left [expr {[$box xMax] / double($dbu) + $macro_halo}] }
  if {[string match *u_sample_ram_accel* $name]} { set gap_right [expr {[$box xMin] / double($dbu) - $macro_halo}] }
  if {[string match *u_cov_ram_1* $name]} { set band_bottom [expr {[$box yMax] / double($dbu) + $macro_halo}] }
  if {[string match *u_factor_ram_0* $name]} { set band_top [expr {[$box yMin] / double($dbu) - $macro_halo}] }
}

# FEATURE BUS
# Bit k of both buses sits at the same height, ascending to the north, with the valid above bit 127.
set feature_bits 129
set span [expr {($feature_bits - 1) * $feature_pin_pitch}]
set first_y [expr {($band_bottom + $band_top - $span) / 2.0}]
set first_y [expr {round($first_y / 0.42) * 0.42}]
for {set bit 0} {$bit < $feature_bits} {incr bit} {
  set y [expr {$first_y + $bit * $feature_pin_pitch}]
  if {$bit < 128} {
    set west feat_in_data\[$bit\]
    set east feat_out_data\[$bit\]
  } else {
    set west feat_in_valid
    set east feat_out_valid
  }
  place_pin -pin_name $west -layer $pin_layer_west_east -location [list 0.0 $y] -pin_size {0.6 0.3} -force_to_die_boundary
  place_pin -pin_name $east -layer $pin_layer_west_east -location [list $die_width $y] -pin_size {0.6 0.3} -force_to_die_boundary
}

# SOUTH AND NORTH EDGES
set south_pins [get_ports {clk rst_n reg_clk reg_rst_n imu_valid imu_data[*] imu_ready reg_req reg_we reg_addr[*]
                           reg_wdata[*] reg_ack reg_rdata[*] scan_en scan_mode scan_in[*]}]
set north_pins [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tready scan_out[*]}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[format %.2f-%.2f $gap_left $gap_right]
set_io_pin_constraint -pin_names $north_pins -region top:[format %.2f-%.2f $gap_left $gap_right]
place_pins -hor_layers $pin_layer_west_east -ver_layers $pin_layer_south_north -min_distance 0.96

write_db $results/2_pins.odb
