set stage_input 1_cells
set stage_corners {slow fast}
set stage_after_tree 1
source flow/load.tcl
source eco/live/settings.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# CHANGED NETS
# Every net on a pin of a new cell lost or gained a pin, so its wires go and it is routed again whole: the
# clock branch, reset and scan enable nets that the new cells joined too.
set changed {}
foreach inst [$block getInsts] {
  if {![string match eco_live_* [$inst getName]] && [$inst getName] ne $cut_register} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
  }
}
puts "ECO: [dict size $changed] nets changed: [lsort [dict keys $changed]]"

global_route -start_incremental
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(ECO_REPORTS)/electrical_global_route.txt

# DETAILED ROUTE
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $::env(ECO_REPORTS)/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

write_db $::env(ECO_RESULTS)/2_route.odb
write_def $::env(ECO_RESULTS)/2_route.def
