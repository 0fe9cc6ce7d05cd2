# Usage: tclsh scripts/utilization.tcl DEF REPORT LEF...
set argv [lassign $argv def_file report_file]
set limit 0.70

# CELL SIZES
set sizes {}
foreach lef $argv {
  set input [open $lef]
  set macro ""
  while {[gets $input line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} continue
    if {[regexp {^SITE\s} $line]} { set macro "" }
    if {$macro ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      dict set sizes $macro [list $width $height]
    }
  }
  close $input
}

# CORE AND COMPONENTS
# The core is the box of the rows, and fill cells count as free area.
set input [open $def_file]
set units 1000
set core {}
set cell_area 0.0
set macro_area 0.0
set cells 0
set unplaced 0
while {[gets $input line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
  if {[regexp {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line -> x y count_x count_y step_x step_y]} {
    set right [expr {$x + $count_x * $step_x}]
    set top [expr {$y + 3780}]
    if {![llength $core]} { set core [list $x $y $right $top] }
    lassign $core left bottom old_right old_top
    set core [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] [expr {max($old_right, $right)}] [expr {max($old_top, $top)}]]
    continue
  }
  if {[regexp {^\s*-\s+\S+\s+(\S+)\s+(.*)} $line -> master rest] && [dict exists $sizes $master]} {
    if {![regexp {PLACED|FIXED} $rest]} {
      # a component's status may stand on the next line
      gets $input next
      if {![regexp {PLACED|FIXED} $next]} { incr unplaced }
    }
    if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} continue
    lassign [dict get $sizes $master] width height
    if {[string match RM_* $master]} {
      set macro_area [expr {$macro_area + $width * $height}]
    } else {
      set cell_area [expr {$cell_area + $width * $height}]
      incr cells
    }
  }
}
close $input
if {![llength $core]} { error "no rows in $def_file" }
lassign $core left bottom right top
set core_area [expr {($right - $left) * ($top - $bottom) / double($units) / $units}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]

set failures {}
if {$utilization > $limit} { lappend failures [format "utilization %.3f over %.2f" $utilization $limit] }
if {$unplaced} { lappend failures "$unplaced components not placed" }
set output [open $report_file w]
puts $output [format "core_um2       %12.0f" $core_area]
puts $output [format "cells          %12d" $cells]
puts $output [format "cell_area_um2  %12.0f" $cell_area]
puts $output [format "macro_area_um2 %12.0f" $macro_area]
puts $output [format "utilization    %12.3f" $utilization]
foreach failure $failures { puts $output "FAIL $failure" }
puts $output [expr {[llength $failures] ? "UTILIZATION FAIL" : "UTILIZATION PASS"}]
close $output
if {[llength $failures]} {
  puts stderr "[llength $failures] utilization checks failed, first: [lindex $failures 0]"
  exit 1
}
