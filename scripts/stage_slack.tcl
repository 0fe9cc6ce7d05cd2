# Usage: tclsh scripts/stage_slack.tcl ENDPOINTS REPORT
lassign $argv endpoints report_file
set lanes 3
set window 1.5

# STAGE TABLES
# Endpoints are taken into stages by register name. SRAM access stages are marked sram and stay out of the
# balance window, but their slack must be positive too.
set exponential_stages {
  read       sram  {u_ingress.gyro_read* u_ingress.accel_read*}
  correct    logic {u_ingress.gyro_corrected* u_ingress.accel_corrected*}
  multiply_1 logic {u_preintegrator.u_exponential.g_multiplier*.u_multiplier.stage_rows*}
  multiply_2 logic {u_preintegrator.u_exponential.g_multiplier*.u_multiplier.product*}
  round      logic {u_preintegrator.u_exponential.theta?[0-9]* u_preintegrator.u_exponential.accel_hold*
                    u_preintegrator.u_exponential.square* u_preintegrator.u_exponential.mixed*
                    u_preintegrator.u_exponential.difference* u_preintegrator.u_exponential.theta_squared*
                    u_preintegrator.u_exponential.product_hold* u_preintegrator.u_exponential.velocity_increment*}
  series     logic {u_preintegrator.u_exponential.theta_fourth* u_preintegrator.u_exponential.series_*}
  increment  logic {u_preintegrator.u_exponential.increment* u_preintegrator.u_exponential.jacobian*}
}
set lane_stages {
  read       sram  {u_preintegrator.read_data_*}
  operand    logic {LANE.u_multiplier.stage_rows*}
  product    logic {LANE.u_multiplier.product*}
  accumulate logic {LANE.accumulator*}
  round      logic {LANE.velocity_result* LANE.rotation_result* LANE.position_result*}
  write      sram  {u_preintegrator.u_cov_ram_*.u_sram/A_DIN* u_preintegrator.u_cov_ram_*.u_sram/A_BM*}
}
set pipelines [list exponential $exponential_stages]
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend pipelines lane_$lane [string map [list LANE "u_preintegrator.u_mac_array.g_lane?$lane?.u_lane"] $lane_stages]
}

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
