source flow/settings.tcl

# LAYOUT AT THREE CORNERS
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners typ slow fast
foreach corner {typ slow fast} {
  foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
}
read_def $::env(FLOW_RESULTS)/$::env(REPORT_STAGE).def

# The tree is built, so clock pins see the tree's own slews.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set signoff $::env(POWER_SIGNOFF)
set output [open $::env(REPORT_FILE) w]
set failures {}

# PARASITICS
# The sign-off's own extraction at each corner, so the typical figure can be held to the sign-off's.
set spef_names {typ typ_1p20V_25C slow slow_1p08V_125C fast fast_1p32V_m40C}
foreach {corner name} $spef_names {
  set spef $signoff/parasitics/$name.spef
  if {![file exists $spef]} {
    puts $output "FAIL no parasitics for the $corner corner: $spef"
    puts $output "power corners: FAIL"
    close $output
    exit 1
  }
  read_spef -corner $corner $spef
}

# WORKLOAD ACTIVITY
# The sign-off writes each pin's transitions per second and duty as Tcl variables. They are read here as
# data and set per pin, in transitions per ns.
set activity_file $signoff/activity/activity.tcl
set source [open $activity_file]
set line_number 0
while {[gets $source line] >= 0} {
  incr line_number
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
    set activity([string map {\\ {}} $name]) [list $rate $duty]
  } elseif {![regexp {^(foreach|    |\})} $line]} {
    lappend failures "$activity_file:$line_number: unparsed line"
  }
}
close $source

set annotated 0
set objects 0
foreach port [get_ports *] {
  incr objects
  set name [get_full_name $port]
  if {![info exists activity($name)]} continue
  lassign $activity($name) rate duty
  set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
  incr annotated
}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} continue
  incr objects
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {![info exists activity($name)]} continue
  lassign $activity($name) rate duty
  set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
  incr annotated
}
puts $output "Activity of $activity_file: [array size activity] entries, set on $annotated of $objects ports and pins."
if {$annotated < 0.95 * [array size activity]} {
  lappend failures "only $annotated of [array size activity] activity entries matched a port or pin"
}

# POWER BY CORNER
# Each corner's report is kept beside the table, which is read from it.
proc corner_power {corner} {
  set path $::env(REPORT_FILE).$corner
  report_power -scene $corner -digits 6 > $path
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    error "no total in the power report of the $corner corner ($path)"
  }
  return [lmap value [list $internal $switching $leakage $total] { expr {$value * 1e3} }]
}

puts $output ""
puts $output [format "%-6s %-34s %12s %13s %11s %9s" corner libraries internal_mW switching_mW leakage_mW total_mW]
foreach corner {typ slow fast} {
  set power($corner) [corner_power $corner]
  set libraries [file rootname [file tail [lindex [set ${corner}_libs] 0]]]
  puts $output [format "%-6s %-34s %12.3f %13.3f %11.4f %9.3f" $corner [string map {sg13g2_stdcell_ {}} $libraries] {*}$power($corner)]
}

# The typical figure must agree with the sign-off's, or the inputs here differ from its.
set summary [open $signoff/report.json]
set json [read $summary]
close $summary
if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $json -> signoff_total]} {
  lappend failures "no power_mw figure in $signoff/report.json"
} else {
  set typical [lindex $power(typ) 3]
  set difference [expr {abs($typical - $signoff_total) / $signoff_total}]
  puts $output [format "\nsign-off typical total %.3f mW, here %.3f mW (%.2f%% apart)" $signoff_total $typical [expr {100 * $difference}]]
  if {$difference > 0.005} {
    lappend failures [format "typical total %.3f mW differs from the sign-off's %.3f mW by more than 0.5%%" $typical $signoff_total]
  }
}

puts $output ""
foreach failure $failures { puts $output "FAIL $failure" }
puts $output "power corners: [expr {[llength $failures] ? {FAIL} : {PASS}}]"
close $output
exit [expr {[llength $failures] ? 1 : 0}]
