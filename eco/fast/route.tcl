set stage_input 1_size_base
set stage_corners {slow fast}
set stage_after_tree 1
source flow/load.tcl
source eco/fast/settings.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# CHANGED NETS
# Every net on a pin of a resized cell or a new buffer has new pins or pin shapes, so its wires go and it is
# routed again whole.
set changed {}
foreach pass [dict keys $sizing_passes] {
  set report [open $::env(ECO_REPORTS)/sizing_$pass.txt]
  while {[gets $report line] >= 0} {
    if {![regexp {^(?:resized|buffered) (\S+) (\S+)} $line -> name buffer]} continue
    if {[string match buffered* $line]} { set name $buffer }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "the sizing report names $name, which the database lacks" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
    }
  }
  close $report
}
puts "ECO: [dict size $changed] nets changed"

global_route -start_incremental
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt

# DETAILED ROUTE
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $::env(ECO_REPORTS)/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

write_db $::env(ECO_RESULTS)/2_route.odb
write_def $::env(ECO_RESULTS)/2_route.def
