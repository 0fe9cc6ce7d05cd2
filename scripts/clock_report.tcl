set stage_input $::env(REPORT_STAGE)
set stage_corners {slow fast}
set stage_after_tree 1
source flow/load.tcl

# The timer sees the extracted wires only once their SPEF is read back, at each corner.
if {$::env(REPORT_PARASITICS) eq "extract"} {
  set spef $results/${stage_input}_clock.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $stage_corners {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(FLOW_SDC)
} else {
  estimate_parasitics -placement
}

# Midway between the early and the late arrival of the rising edge.
proc arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
  if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} { return "" }
  return [expr {($early + $late) / 2.0}]
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $high $mean [expr {$high - $low}]]
}

set output [open $::env(REPORT_FILE) w]
puts $output [format "%-8s %-6s %-10s %6s %8s %8s %8s %8s" clock corner sinks count min_ns max_ns mean_ns skew_ns]
set failures {}
foreach clock {clk reg_clk} {
  # Registers only: the clock gates and the SRAM clock pins are left out, and the SRAMs are listed apart.
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in [list $sram_master $clock_gate_cell]} continue
    lappend registers $pin
  }
  set srams [expr {$clock eq "clk" ? [get_pins *u_sram/A_CLK] : {}}]
  foreach corner $stage_corners {
    set times [lmap pin $registers { arrival $pin $corner $clock }]
    set times [lsearch -all -inline -not -exact $times ""]
    if {[llength $times] < [llength $registers]} {
      lappend failures "$clock $corner: [expr {[llength $registers] - [llength $times]}] registers without a clock arrival"
    }
    if {![llength $times]} continue
    lassign [spread $times] low high mean skew
    puts $output [format "%-8s %-6s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner registers [llength $times] $low $high $mean $skew]
    if {$skew > $report_max_skew} { lappend failures [format "%s %s: register skew %.3f ns over %.3f" $clock $corner $skew $report_max_skew] }
    if {$mean < $report_min_insertion} { lappend failures [format "%s %s: insertion %.3f ns, no tree" $clock $corner $mean] }

    # SRAM clock pins lead the register mean at the slow corner.
    if {![llength $srams]} continue
    set sram_times [lmap pin $srams { arrival $pin $corner $clock }]
    lassign [spread $sram_times] sram_low sram_high sram_mean sram_skew
    puts $output [format "%-8s %-6s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner sram_pins [llength $srams] $sram_low $sram_high $sram_mean $sram_skew]
    if {$corner ne "slow"} continue
    foreach pin $srams time $sram_times {
      set lead [expr {$mean - $time}]
      puts $output [format "    %-56s lead %6.3f ns" [get_full_name $pin] $lead]
      if {$lead < $sram_lead_window_min || $lead > $sram_lead_window_max} {
        lappend failures [format "%s leads by %.3f ns, outside %.1f to %.1f" [get_full_name $pin] $lead $sram_lead_window_min $sram_lead_window_max]
      }
    }
  }
}
foreach failure $failures { puts $output "FAIL $failure" }
puts $output [expr {[llength $failures] ? "CLOCK REPORT FAIL" : "CLOCK REPORT PASS"}]
close $output
if {[llength $failures]} { error "[llength $failures] clock checks failed, first: [lindex $failures 0]" }
