set stage_input $::env(REPORT_STAGE)
set stage_corners {slow typ fast}
set stage_after_tree 1
source flow/load.tcl

# The timer sees the extracted wires only once their SPEF is read back, at each corner.
set spef $results/${stage_input}_scan_enable.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner $stage_corners {
  read_spef -corner $corner $spef
}
read_sdc $::env(FLOW_SDC)

# The specification allows the tree 3 ns of insertion at the slow corner.
set scan_enable_max_insertion 3.0

# SCAN ENABLE PINS
# Every scan flop's SCE and every clock gate's test enable, found by their cells.
set enable_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set twin [lsearch -exact $scan_twins $master]
  if {($twin >= 0 && $twin % 2 == 1) || $master eq $clock_gate_cell} {
    lappend enable_pins [get_pins [$inst getName]/SCE]
  }
}

# Latest and earliest arrival of a rising scan_en at a pin, from the port's input delay.
proc enable_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
  set times [regexp -all -inline {r ([0-9.]+):([0-9.]+)} $text]
  if {![llength $times]} { return "" }
  return [lrange $times 1 2]
}

# Insertion counts from the port, whose own arrival is the input delay.
set output [open $::env(REPORT_FILE) w]
puts $output [format "%-6s %6s %14s %14s" corner pins min_insert_ns max_insert_ns]
set failures {}
foreach corner $stage_corners {
  set port_times [enable_arrival [get_ports scan_en] $corner]
  if {$port_times eq ""} {
    lappend failures "$corner: scan_en has no arrival"
    continue
  }
  lassign $port_times port_early port_late
  set early {}
  set late {}
  set missing 0
  foreach pin $enable_pins {
    set times [enable_arrival $pin $corner]
    if {$times eq ""} {
      incr missing
      continue
    }
    lappend early [expr {[lindex $times 0] - $port_early}]
    lappend late [expr {[lindex $times 1] - $port_late}]
  }
  if {$missing} { lappend failures "$corner: $missing of [llength $enable_pins] scan enable pins without an arrival from scan_en" }
  if {![llength $late]} continue
  set earliest [tcl::mathfunc::min {*}$early]
  set latest [tcl::mathfunc::max {*}$late]
  puts $output [format "%-6s %6d %14.3f %14.3f" $corner [llength $late] $earliest $latest]
  if {$corner eq "slow" && $latest > $scan_enable_max_insertion} {
    lappend failures [format "slow: insertion %.3f ns over %.1f" $latest $scan_enable_max_insertion]
  }
}
foreach failure $failures { puts $output "FAIL $failure" }
puts $output [expr {[llength $failures] ? "SCAN ENABLE REPORT FAIL" : "SCAN ENABLE REPORT PASS"}]
close $output
if {[llength $failures]} { error "[llength $failures] scan enable checks failed, first: [lindex $failures 0]" }
