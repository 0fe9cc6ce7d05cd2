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
      if {[regexp {^sg13g2_(buf_[0-9]+|inv_[0-9]+|dlygate4sd[1-3]_1)$} $cell]} { dict set repeaters $name $net }
      if {[regexp {^sg13g2_s?df} $cell] && $pin eq "Q"} { dict set registers $name $net }
    } elseif {![string match A_DOUT* $pin]} {
      dict lappend loads $net [list $name $pin]
    }
  }
  if {[string match *)\;* $line]} { set cell "" }
}
close $input

# Loads behind buffers, inverters and delay cells count as the register's own.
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

set checked 0
set over {}
set loads_of {}
dict for {name net} $registers {
  set in_scope 0
  foreach scope $scopes { if {[string match $scope $name]} { set in_scope 1 } }
  if {!$in_scope} continue
  incr checked
  set count [leaf_loads $net]
  dict set loads_of $name $count
  if {$count > $limit} { lappend over [list $name $count] }
}

# CLONED REGISTERS
# Each original is listed with its own loads and then its copies (ORIGINAL_copyN) with theirs.
set copies {}
foreach name [lsort -dictionary [dict keys $loads_of]] {
  if {[regexp {^(.*)_copy[0-9]+$} $name -> original]} { dict lappend copies $original $name }
}
set output [open $report_file w]
puts $output [format "%-100s %5s" "register and its copies" loads]
set copy_count 0
set orphans {}
dict for {original names} $copies {
  if {[dict exists $loads_of $original]} {
    puts $output [format "%-100s %5d" $original [dict get $loads_of $original]]
  } else {
    lappend orphans $original
  }
  foreach name $names {
    puts $output [format "  %-98s %5d" $name [dict get $loads_of $name]]
    incr copy_count
  }
}
puts $output "[dict size $copies] registers cloned into $copy_count copies\n"

foreach original $orphans {
  puts $output "FAIL copies of $original, which is not in the netlist"
}
foreach entry [lsort -integer -decreasing -index 1 $over] {
  puts $output [format "FAIL %-96s %5d loads" {*}$entry]
}
puts $output "$checked registers in the lanes and the sequencer, [llength $over] over $limit loads"
set failed [expr {[llength $over] + [llength $orphans]}]
puts $output [expr {$failed ? "CLONE CHECK FAIL" : "CLONE CHECK PASS"}]
close $output
if {$failed} {
  puts stderr "[llength $over] registers drive more than $limit loads, [llength $orphans] copies lack their original"
  exit 1
}
