# LIVE_ENABLE ECO
set cut_register {u_window_control.live_cut$_DFF_PP0_}
set cut_master sg13g2_sdfrbpq_1
set cut_clock_buffer eco_live_clock_leaf
# the register beside which the new one takes its clock leaf, reset, scan enable and place in the chain
set cut_neighbour {u_window_control.live_open$_DFFE_PP0P_}
set cut_table eco/live/cells.tsv
