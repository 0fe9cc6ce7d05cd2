# LIVE_ENABLE ECO: the cells added to release 1.4's netlist, read by cells.tcl (layout) and synth_patch.py
# (synthesized netlist). A source is INSTANCE/PIN, the net on that pin before any change, or the name of a
# new cell, its output. The rewired pin leaves its net for the cell's output. CUT is the new register.
name	master	inputs	rewires
eco_live_open_d	sg13g2_and2_1	A=u_window_control.live_open$_DFFE_PP0P_/D B=_4267_/B	u_window_control.live_open$_DFFE_PP0P_/D
eco_live_enable_run	sg13g2_nor2b_1	A=CUT B_N=_4267_/B	_4267_/B
eco_live_closing	sg13g2_nor2b_1	A=_4267_/B B_N=u_window_control.live_open$_DFFE_PP0P_/Q	-
eco_live_cut_hold	sg13g2_or2_1	A=CUT B=eco_live_closing	-
eco_live_cut_d	sg13g2_and4_1	A=eco_live_cut_hold B=u_window_control._1548_/Y C=u_window_control._1100_/Y D=_4034_/Y	CUT/D
eco_live_pack_gate	sg13g2_or2_1	A=u_window_control.u_live_gate._04_/B B=CUT	u_window_control.u_live_gate._04_/B
eco_live_test_block	sg13g2_or2_1	A=_4272_/B B=CUT	_4272_/B
