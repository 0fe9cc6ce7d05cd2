set stage_input 4_pdn
source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4

global_placement -density $place_density -timing_driven -skip_io

write_db $results/5_global_place.odb
