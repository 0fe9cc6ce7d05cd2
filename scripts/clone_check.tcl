# Usage: tclsh scripts/clone_check.tcl NETLIST REPORT
lassign $argv netlist report_file
set limit 24
set scopes {*u_mac_array* *u_sequencer*}

# NETLIST
# Each cell's pins and nets, line by line, with escapes dropped from the names.
set loads {}
set repeaters {}
set registers {}
set cell ""
set input [open $netlist]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\(} $line -> cell name]} {
    set name [string map {\\ {}} $name]
  }
  if {$cell eq ""} continue
  foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $line] {
    set net [string trim [string map {\\ {}} $net]]
    if {$net eq ""} continue
    if {$pin in {X Y Q Q_N GCLK L_HI L_LO}} {
      if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $cell]} { dict set repeaters $name $net }
      if {[regexp {^sg13g2_s?df} $cell] && $pin eq "Q"} { dict set registers $name $net }
    } elseif {![string match A_DOUT* $pin]} {
      dict lappend loads $net [list $name $pin]
    }
  }
  if {[string match *)\;* $line]} { set cell "" }
}
close $input

# Loads behind buffers and inverters count as the register's own.
proc leaf_loads {net} {
  global loads repeaters
  set found 0
  if {![dict exists $loads $net]} { return 0 }
  foreach load [dict get $loads $net] {
    lassign $load name pin
    if {[dict exists $repeaters $name] && $pin eq "A"} {
      incr found [leaf_loads [dict get $repeaters $name]]
    } else {
      incr found
    }
  }
  return $found
}

set output [open $report_file w]
set checked 0
set over {}
dict for {name net} $registers {
  set in_scope 0
  foreach scope $scopes { if {[string match $scope $name]} { set in_scope 1 } }
  if {!$in_scope} continue
  incr checked
  set count [leaf_loads $net]
  if {$count > $limit} { lappend over [list $name $count] }
}
foreach entry [lsort -integer -decreasing -index 1 $over] {
  puts $output [format "FAIL %-96s %5d loads" {*}$entry]
}
puts $output "$checked registers in the lanes and the sequencer, [llength $over] over $limit loads"
puts $output [expr {[llength $over] ? "CLONE CHECK FAIL" : "CLONE CHECK PASS"}]
close $output
if {[llength $over]} {
  puts stderr "[llength $over] registers drive more than $limit loads"
  exit 1
}
