# SIZING
# Endpoints below the target at the slow corner of the 150 MHz grade are sized up to it, with the slowest
# stages of each worst path tried first.
set sizing_target 0.15
set sizing_rounds 12
set sizing_stages 8
set sizing_excluded {sg13g2_tiehi sg13g2_tielo sg13g2_antennanp sg13g2_fill sg13g2_decap}
set sizing_excluded_instances {eco_observe_*}
# A resize that shifts the cell left into free sites must gain this much more than one that fits in place.
set sizing_move_premium 0.02
