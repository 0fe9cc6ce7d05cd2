source flow/settings.tcl
set spef $::env(REPORT_SPEF)
if {![file readable $spef]} { error "no parasitics: cannot read $spef" }

# LAYOUT AND PARASITICS
# The slow corner's parasitics are those that the sign-off extracted from this layout, so each endpoint's
# slack is the sign-off's. The SDC picks its port reference register from the propagated clock arrivals,
# so the parasitics are read before it, and again after it for the loads that it sets.
foreach lib $slow_libs { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(FLOW_RESULTS)/$::env(REPORT_STAGE).def
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach clock [all_clocks] { set_propagated_clock $clock }
read_spef $spef

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { error "cannot read report_parasitic_annotation" }
if {$unannotated > 0} { error "$unannotated drivers have no parasitics in $spef, which is not of this layout" }

# One line for each endpoint with its worst setup slack at the slow corner.
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 3 \
  > $::env(REPORT_FILE)
report_wns >> $::env(REPORT_FILE)
report_tns >> $::env(REPORT_FILE)
