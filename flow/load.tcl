source flow/settings.tcl
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
# Stages from the clock tree on time the slow and the fast corner together.
if {![info exists stage_corners]} { set stage_corners slow }
if {[llength $stage_corners] > 1} {
  define_corners {*}$stage_corners
  foreach corner $stage_corners {
    foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
  }
} else {
  foreach lib [set ${stage_corners}_libs] { read_liberty $lib }
}

if {$stage_input eq "netlist"} {
  read_verilog $::env(FLOW_NETLIST)
  link_design $::env(TOP)
} else {
  read_db $results/$stage_input.odb
}

# Behind the tree the port budgets count from the registers' mean clock arrival.
if {[info exists stage_after_tree] && $stage_after_tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
