# The antenna rules as OpenROAD reads them from the layout's DEF. The router's own check passed a tap whose
# gate saw a cumulative Metal3 ratio of 225.
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(ECO_CHECK_DEF)
puts "antenna violations: [check_antennas -report_file $::env(ECO_ANTENNA_REPORT)]"
