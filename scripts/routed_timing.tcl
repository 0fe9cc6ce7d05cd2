set stage_input $::env(REPORT_STAGE)
set stage_corners slow
set stage_after_tree 1
source flow/load.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# One line for each endpoint with its worst setup slack at the slow corner.
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 3 \
  > $::env(REPORT_FILE)
report_wns >> $::env(REPORT_FILE)
report_tns >> $::env(REPORT_FILE)
