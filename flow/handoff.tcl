set stage_input 12_final
set stage_corners $::env(HANDOFF_CORNER)
set stage_after_tree 1
source flow/load.tcl

set handoff $::env(HANDOFF)
set corner $::env(HANDOFF_CORNER)

# TIMING VIEW AND PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/$::env(TOP)_$corner.spef
write_timing_model -library_name $::env(TOP)_$corner $handoff/$::env(TOP)_$corner.lib

# ABSTRACT AND CONSTRAINTS
# Written once, from the slow session, with the port budgets resolved against this layout's tree.
if {$corner eq "slow"} {
  write_abstract_lef $handoff/$::env(TOP).lef
  write_sdc $handoff/$::env(TOP)_func.sdc
}
