source flow/settings.tcl
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }

if {$stage_input eq "netlist"} {
  read_verilog $::env(FLOW_NETLIST)
  link_design $::env(TOP)
} else {
  read_db $results/$stage_input.odb
}

read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
