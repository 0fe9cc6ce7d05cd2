# SIZING
# Each pass sizes the endpoints below its target at the slow corner, with the slowest stages of each worst
# path tried first. The first closes the 150 MHz grade. Rerouting the long nets of the self-check field
# raised the ground capacitance of the register port's read multiplexer by about 0.02 fF, which cost the
# 137 MHz crossing bound in shift and capture 0.6 ps against release 1.3, so the second pass keeps that
# bound's endpoints 0.05 ns above release 1.3's worst (+1.403 ns).
set sizing_passes {
  1_size {input 0_start sdc constraints/func_150.sdc target 0.15 buffer 0}
  1_size_base {input 1_size sdc constraints/capture.sdc target 1.45 buffer 1}
}
# The read multiplexer's four-input gates have one size, so the base pass buffers their long output nets.
set buffer_master sg13g2_buf_4
set buffer_min_delay 1.0
set sizing_rounds 12
set sizing_stages 8
set sizing_excluded {sg13g2_tiehi sg13g2_tielo sg13g2_antennanp sg13g2_fill sg13g2_decap}
set sizing_excluded_instances {eco_observe_*}
# A resize that shifts the cell left into free sites must gain this much more than one that fits in place.
set sizing_move_premium 0.02
