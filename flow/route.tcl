set stage_input 10_global_route
set stage_corners {slow fast}
set stage_after_tree 1
source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $results/10_global_route.guide

# DETAILED ROUTE
# Metal1 serves pin access only, and nothing is routed above Metal5.
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $reports/antenna_route.rpt

write_db $results/11_route.odb
write_def $results/11_route.def
