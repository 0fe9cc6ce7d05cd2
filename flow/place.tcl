set stage_input 6_scan_stitch
source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4

# PORT BUFFERS
# Every switching port gets a buffer of its own, which the electrical sign-off asks for. The mode holds
# scan_en, so buffer_ports leaves it to the tree below, whose root stands at the pin.
buffer_ports

# SCAN ENABLE TREE
source flow/scan_enable.tcl
detailed_placement

# LEGALIZE AND REPAIR
# The stitched scan nets get their buffers here, ahead of setup repair.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

write_db $results/7_place.odb
write_def $results/7_place.def
write_verilog $results/7_place.v
