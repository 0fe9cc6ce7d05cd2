# Timing of one database in one mode at one corner, on the sign-off's parasitics of that corner, one corner a
# session as the sign-off times them. Writes the worst setup and hold slack and every endpoint whose slack is
# below the margin, with its start point, for the run record and the ECO's choice of paths.
#   TIMING_DEF, TIMING_SDC, TIMING_CORNER (slow, typ, fast), TIMING_SPEF, TIMING_MARGIN (ns), TIMING_REPORT
source flow/settings.tcl
set corner $::env(TIMING_CORNER)
set spef $::env(TIMING_SPEF)
if {![file readable $spef]} { error "no parasitics: cannot read $spef" }

foreach lib [set ${corner}_libs] { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(TIMING_DEF)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
foreach clock [all_clocks] { set_propagated_clock $clock }
read_spef $spef

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { error "cannot read report_parasitic_annotation" }
if {$unannotated > 0} { error "$unannotated drivers have no parasitics in $spef, which is not of this layout" }

set margin $::env(TIMING_MARGIN)
set report [open $::env(TIMING_REPORT) w]
puts $report "# [file tail $::env(TIMING_DEF)], [file tail $::env(TIMING_SDC)], $corner corner, endpoints below $margin ns"
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
  set rows {}
  foreach end $ends {
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    lappend rows [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
                    [get_full_name [get_property $end endpoint]] \
                    [expr {$start_clock eq "NULL" || $start_clock eq "" ? "none" : [get_property $start_clock name]}] \
                    [expr {$end_clock eq "NULL" || $end_clock eq "" ? "none" : [get_property $end_clock name]}] \
                    [expr {[$end is_path_delay] ? "max_delay" : "clock"}]]
  }
  set rows [lsort -real -index 0 $rows]
  if {$side eq "max"} { set setup_rows $rows }
  set worst [expr {[llength $rows] ? [format %.3f [lindex $rows 0 0]] : "above margin"}]
  puts $report "$check worst $worst endpoints_below_margin [llength $rows]"
  foreach row $rows {
    lassign $row slack start end from to bound
    puts $report [format "%s %8.3f  %s -> %s  (%s to %s, %s)" $check $slack $start $end $from $to $bound]
  }
}
close $report

# The worst setup paths in full, for the cause of each.
set paths [open $::env(TIMING_REPORT).paths w]
close $paths
foreach row [lrange $setup_rows 0 5] {
  lassign $row slack start end
  set from [expr {[llength [get_pins -quiet $start]] ? [get_pins $start] : [get_ports $start]}]
  set to [expr {[llength [get_pins -quiet $end]] ? [get_pins $end] : [get_ports $end]}]
  report_checks -path_delay max -from $from -to $to -fields {fanout cap slew input_pins} -digits 3 >> $::env(TIMING_REPORT).paths
}
