set stage_input 6_scan_stitch
source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4

# PORT BUFFERS
# Every switching port gets a buffer of its own, which the electrical sign-off asks for.
buffer_ports
detailed_placement

# LEGALIZE AND REPAIR
# The stitched scan nets and scan_en get their buffers here, ahead of setup repair.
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
