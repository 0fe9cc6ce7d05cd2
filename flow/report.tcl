set stage_input 7_place
source flow/load.tcl

set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

# SUMMARY
report_wns > $reports/timing_wns.txt
report_tns > $reports/timing_tns.txt
report_worst_slack -max > $reports/timing_worst_setup.txt
report_worst_slack -min > $reports/timing_worst_hold.txt
report_design_area > $reports/area.txt
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -format end > $reports/timing_endpoints.txt

# WORST PATH BY UNIT
# Endpoints are binned by the first two levels of their instance name, and by lane where there are lanes,
# so the RTL owner of each path is plain.
set input [open $reports/timing_endpoints.txt]
set worst {}
while {[gets $input line] >= 0} {
  if {![regexp {^(\S+)(?:\s+\(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> endpoint required arrival slack]} continue
  set instance [join [lrange [split $endpoint /] 0 end-1] /]
  set path [split $instance .]
  if {$instance eq ""} {
    set unit (ports)
  } elseif {[llength $path] == 1} {
    set unit (top)
  } elseif {[llength $path] > 3 && [regexp {^g_\w+\[[0-9]+\]$} [lindex $path 2]]} {
    set unit [join [lrange $path 0 2] .]
  } elseif {[llength $path] > 2} {
    set unit [join [lrange $path 0 1] .]
  } else {
    set unit [lindex $path 0]
  }
  if {![dict exists $worst $unit]} {
    dict set worst $unit [list $slack $endpoint 0]
  }
  lassign [dict get $worst $unit] least least_endpoint failing
  if {$slack < 0} { incr failing }
  if {$slack < $least} {
    dict set worst $unit [list $slack $endpoint $failing]
  } else {
    dict set worst $unit [list $least $least_endpoint $failing]
  }
}
close $input

set output [open $reports/timing_by_unit.txt w]
puts $output [format "%-48s %9s %9s  %s" unit "slack_ns" failing endpoint]
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack endpoint failing
  puts $output [format "%-48s %9.3f %9d  %s" $unit $slack $failing $endpoint]
}
close $output

foreach unit [lsort [dict keys $worst]] {
  set endpoint [lindex [dict get $worst $unit] 1]
  set pins [get_pins -quiet $endpoint]
  if {[llength $pins] == 0} { set pins [get_ports -quiet $endpoint] }
  if {[llength $pins]} {
    report_checks -path_delay max -to $pins -fields {fanout cap slew} -digits 3 >> $reports/timing_paths.txt
  }
}
