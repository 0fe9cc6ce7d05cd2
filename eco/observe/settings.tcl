# CELLS
set fold_gate sg13g2_xor2_1
set select_cell sg13g2_mux2_1
set mode_buffer sg13g2_buf_4
set mode_fanout 8

