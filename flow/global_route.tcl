set stage_input 9_cts
set stage_corners {slow fast}
set stage_after_tree 1
source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4

# CAPACITY
# Metal2 carries most pin access, so it keeps the largest reserve. Larger cuts left overflow at the corners
# of the covariance RAMs.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE
global_route -guide_file $results/10_global_route.guide -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $reports/global_route_before_repair.txt
report_worst_slack -min >> $reports/global_route_before_repair.txt
report_tns >> $reports/global_route_before_repair.txt

# REPAIR ON ROUTES
# Setup repair keeps the logic as the clock tree stage left it (see there). It sizes no cell down either.
# Left free, it resized cells on paths that met for area before detailed routing, and took the driver of a
# 600 um wire into covariance RAM 0's write data from sg13g2_a21o_2 down to sg13g2_a21o_1, which left that
# path 0.08 ns at sign-off in release 1.1.
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -skip_size_down -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
check_antennas -report_file $reports/antenna_global_route.rpt
estimate_parasitics -global_routing

write_guides $results/10_global_route.guide
write_db $results/10_global_route.odb
write_def $results/10_global_route.def
