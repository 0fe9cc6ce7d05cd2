set stage_input 7_place
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

# UNCONSTRAINED ENDPOINTS
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops > $reports/check_setup.txt
set input [open $reports/check_setup.txt]
set text [string trim [read $input]]
close $input
if {$text ne ""} {
  lappend failures "timing setup: [lindex [split $text \n] 0]"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

# MACROS
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} { lappend failures "macro $name is not placed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# CELLS
if {[catch {check_placement} message]} {
  lappend failures "placement: $message"
}

set output [open $reports/checks.txt w]
foreach failure $failures { puts $output "FAIL $failure" }
puts $output [expr {[llength $failures] ? "FLOW CHECKS FAIL" : "FLOW CHECKS PASS"}]
close $output
if {[llength $failures]} {
  error "[llength $failures] flow checks failed, first: [lindex $failures 0]"
}
