# Usage: tclsh scripts/cells_by_unit.tcl NETLIST REPORT
lassign $argv netlist report
set kinds {logic registers buffers_ties macros total}

set input [open $netlist]
while {[gets $input line] >= 0} {
  if {![regexp {^\s+(sg13g2_\w+|RM_\w+)\s+\\?(\S+)\s+\(} $line -> cell name]} continue
  set path [split $name .]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
  if {[llength $path] > 3 && [regexp {^g_\w+\[[0-9]+\]$} [lindex $path 2]]} {
    set block [join [lrange $path 0 2] .]
  } elseif {[llength $path] > 2} {
    set block [join [lrange $path 0 1] .]
  } else {
    set block $unit
  }
  if {[string match RM_* $cell]} {
    set kind macros
  } elseif {[regexp {^sg13g2_(buf|tie|fill|decap|antenna)} $cell]} {
    set kind buffers_ties
  } elseif {[regexp {^sg13g2_s?df} $cell]} {
    set kind registers
  } else {
    set kind logic
  }
  foreach {table key} [list unit $unit block $block] {
    incr count($table,$key,$kind)
    incr count($table,$key,total)
    set keys($table,$key) 1
  }
}
close $input

set output [open $report w]
puts $output "Cells of $netlist. Logic is every cell but registers, buffers, ties and macros.\n"
foreach table {unit block} {
  puts $output [format "%-48s %8s %9s %12s %7s %8s" $table {*}$kinds]
  foreach kind $kinds { set sum($kind) 0 }
  foreach entry [lsort [array names keys $table,*]] {
    set key [lindex [split $entry ,] 1]
    set values {}
    foreach kind $kinds {
      set value [expr {[info exists count($table,$key,$kind)] ? $count($table,$key,$kind) : 0}]
      lappend values $value
      incr sum($kind) $value
    }
    puts $output [format "%-48s %8d %9d %12d %7d %8d" $key {*}$values]
  }
  puts $output [format "%-48s %8d %9d %12d %7d %8d\n" total {*}[lmap kind $kinds {set sum($kind)}]]
}
close $output
