source flow/settings.tcl
set handoff $::env(HANDOFF)
set top $::env(TOP)
set corner $::env(HANDOFF_CORNER)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $::env(FLOW_RESULTS)/12_final.odb
source $platform/setRC.tcl

# PARASITICS
# Each corner's SPEF is extracted beforehand with that corner's RC. The SDC is read after it, because its
# port budgets are resolved against the clock arrivals with wires, as in the sign-off. A mode's session
# reads the slow corner's SPEF.
read_spef $handoff/${top}_$corner.spef
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }

if {[info exists ::env(HANDOFF_MODE)]} {
  # CONSTRAINTS OF ONE MODE
  # Written back resolved, so the file needs neither the sign-off helper nor this layout's tree to be read.
  write_sdc $handoff/${top}_$::env(HANDOFF_MODE).sdc
} else {
  # TIMING VIEW AND ABSTRACT
  write_timing_model -library_name ${top}_$corner $handoff/${top}_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef $handoff/$top.lef
  }
}
