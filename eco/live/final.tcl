set stage_input 2_route
set stage_corners {slow fast}
set stage_after_tree 1
source flow/load.tcl
source eco/live/settings.tcl
source eco/observe/sites.tcl

set block [ord::get_db_block]
set site_width_dbu [expr {round($site_width * [$block getDefUnits])}]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# VIOLATIONS
# Each gate pin that breaks a rule in OpenROAD's check of the routed DEF gets a diode beside it.
set violations {}
set net ""
set pin ""
set report [open $::env(ECO_ANTENNA_REPORT)]
while {[gets $report line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> net]} continue
  if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
  if {[string match *VIOLATED* $line] && $net ne "" && $pin ne ""} { dict set violations $pin $net }
}
close $report
puts "ECO: [dict size $violations] gate pins break an antenna rule"

free_sites
set changed {}
set index 0
dict for {pin net_name} $violations {
  set net [$block findNet $net_name]
  set inst [$block findInst [file dirname $pin]]
  if {$net eq "NULL" || $inst eq "NULL"} { error "antenna report names $pin on $net_name, which the database lacks" }
  set box [$inst getBBox]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_diode] eco_live_antenna_$index]
  place_near $diode [$box xMin] [$box yMin]
  [$diode findITerm A] connect $net
  dict set changed $net_name $net
  incr index
}

if {[dict size $changed]} {
  global_route -start_incremental
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion_antennas.rpt
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $::env(ECO_REPORTS)/route_drc_antennas.rpt -droute_end_iter $route_iterations -verbose 1
}

# FILL
# Plain fill only, because the decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement

write_db $::env(ECO_RESULTS)/3_final.odb
write_def $::env(ECO_RESULTS)/3_final.def
write_verilog $::env(ECO_RESULTS)/3_final.v
write_verilog -include_pwr_gnd $::env(ECO_RESULTS)/3_final_power.v
