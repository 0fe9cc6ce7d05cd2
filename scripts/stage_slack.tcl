# Usage: tclsh scripts/stage_slack.tcl ENDPOINTS REPORT
lassign $argv endpoints report_file
set window 1.5

source [file join [file dirname [info script]] stage_table.tcl]

# ENDPOINTS
# Names lose their escapes, and a pattern stands ? for each bracket of an index. Only data pins of
# registers and SRAM inputs count, so scan and reset checks stay out.
set slacks {}
set input [open $endpoints]
while {[gets $input line] >= 0} {
  if {[regexp {^(\S+)(?:\s+\(\S+\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> endpoint slack]} {
    set endpoint [string map {\\ {}} $endpoint]
    if {[string match */D $endpoint] || [string match *u_sram/A_* $endpoint]} { lappend slacks $endpoint $slack }
  }
}
close $input
if {![llength $slacks]} { error "no endpoints in $endpoints" }

set output [open $report_file w]
puts $output [format "%-12s %-11s %-6s %6s %9s  %s" pipeline stage kind ends slack_ns "worst endpoint"]
set failures {}
foreach {pipeline stages} $pipelines {
  set worst {}
  foreach {stage kind patterns} $stages {
    set count 0
    set least ""
    set least_endpoint ""
    foreach {endpoint slack} $slacks {
      set register [lindex [split $endpoint /] 0]
      foreach pattern $patterns {
        if {[string match $pattern $register] || [string match $pattern $endpoint]} {
          incr count
          if {$least eq "" || $slack < $least} {
            set least $slack
            set least_endpoint $endpoint
          }
          break
        }
      }
    }
    if {$count == 0} {
      lappend failures "$pipeline $stage has no endpoint"
      puts $output [format "%-12s %-11s %-6s %6d %9s" $pipeline $stage $kind 0 -]
      continue
    }
    puts $output [format "%-12s %-11s %-6s %6d %9.3f  %s" $pipeline $stage $kind $count $least $least_endpoint]
    if {$least <= 0} { lappend failures "$pipeline $stage slack $least" }
    if {$kind eq "logic"} { dict set worst $stage $least }
  }
  if {[dict size $worst]} {
    set tightest [tcl::mathfunc::min {*}[dict values $worst]]
    dict for {stage slack} $worst {
      if {$slack - $tightest > $window} {
        lappend failures [format "%s %s lies %.3f ns above the tightest stage, over %.1f" $pipeline $stage [expr {$slack - $tightest}] $window]
      }
    }
    puts $output [format "%-12s %-11s %-6s %6s %9.3f\n" $pipeline tightest logic "" $tightest]
  }
}
foreach failure $failures { puts $output "FAIL $failure" }
puts $output [expr {[llength $failures] ? "STAGE SLACK FAIL" : "STAGE SLACK PASS"}]
close $output
if {[llength $failures]} {
  puts stderr "[llength $failures] stage checks failed, first: [lindex $failures 0]"
  exit 1
}
