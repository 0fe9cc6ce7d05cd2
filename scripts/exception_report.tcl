set stage_input 12_final
set stage_corners slow
set stage_after_tree 1
set mode $::env(REPORT_MODE)
set mode_sdc $::env(FLOW_SDC)
if {![file readable $mode_sdc]} { error "mode $mode: cannot read $mode_sdc" }
source flow/load.tcl

set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
set value_options {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through -fall_through -comment}
set flag_options {-setup -hold -rise -fall -start -end -ignore_clock_latency -reset_path}

# SDC TEXT
# Commands are joined across continued lines and followed into every sourced SDC file. Other sourced Tcl
# holds no constraints and is listed as not read. An exception command that is not a command of its own
# (in a loop, a proc or after a semicolon) cannot be read from the text, so it stops the report.
set exceptions {}
set files_read {}
set files_skipped {}

proc words {args} { return $args }

proc evaluate {file text} {
  set script [info script]
  info script $file
  set failed [catch { uplevel #0 [list subst $text] } result]
  info script $script
  if {$failed} { error "$file: cannot evaluate '$text': $result" }
  return $result
}

proc read_sdc_text {file} {
  global exception_commands exceptions files_read files_skipped
  if {[catch { open $file } input]} { error "cannot read $file" }
  lappend files_read $file
  set command ""
  set number 0
  while {[gets $input line] >= 0} {
    incr number
    if {$command eq ""} {
      if {[regexp {^\s*(#|$)} $line]} continue
      set first $number
    }
    append command $line \n
    if {![info complete $command]} continue
    set text [string trim [regsub -all {\\\n\s*} $command " "]]
    set command ""
    regexp {^(\S+)} $text -> name
    if {$name eq "source"} {
      set path [string trim [evaluate $file [string range $text 6 end]]]
      if {[file extension $path] eq ".sdc"} { read_sdc_text $path } else { lappend files_skipped $path }
    } elseif {$name in $exception_commands} {
      lappend exceptions [list $file $first $text]
    } else {
      foreach exception $exception_commands {
        if {[regexp "\\m$exception\\M" $text]} {
          error "$file:$first: cannot read the $exception inside '[string range $text 0 60]'"
        }
      }
    }
  }
  close $input
  if {$command ne ""} { error "$file: the file ends inside a command" }
}

read_sdc_text $mode_sdc
if {![llength $exceptions]} { puts "mode $mode: no exception commands in $files_read" }

# PARSING
# Returns the side the exception acts on and the -from, -through and -to words for a path search. The words
# are evaluated once the whole SDC has been read, so a variable that the SDC sets again takes its last value.
proc parse {file line text} {
  global value_options flag_options
  set name [lindex [regexp -inline {^\S+} $text] 0]
  set arguments [evaluate $file "\[words [string range $text [string length $name] end]\]"]
  set flags {}
  set search {}
  set values {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {$word in $value_options} {
      if {$at + 1 >= [llength $arguments]} { error "$file:$line: $word has no value" }
      set value [lindex $arguments [incr at]]
      if {$word eq "-comment"} continue
      if {![llength $value]} { error "$file:$line: $word matches nothing" }
      lappend search $word $value
    } elseif {$word in $flag_options} {
      lappend flags $word
    } elseif {[string is double -strict $word]} {
      lappend values $word
    } else {
      error "$file:$line: cannot parse '$word' in $name"
    }
  }
  set needed [expr {$name eq "set_false_path" ? 0 : 1}]
  if {[llength $values] != $needed} { error "$file:$line: $name takes $needed value, found [llength $values]" }
  if {![llength $search]} { error "$file:$line: $name names no -from, -through or -to" }
  switch $name {
    set_max_delay { set sides max }
    set_min_delay { set sides min }
    set_multicycle_path { set sides [expr {"-hold" in $flags ? "min" : "max"}] }
    set_false_path {
      set sides {}
      if {"-hold" ni $flags} { lappend sides max }
      if {"-setup" ni $flags} { lappend sides min }
    }
  }
  return [list $name $flags $sides $search]
}

set parsed {}
foreach exception $exceptions {
  lassign $exception file line text
  lappend parsed [concat $exception [parse $file $line $text]]
}

# TIMED ENDPOINTS
# Counted before any false path is taken out.
set timed {}
set excepted {}
foreach side {max min} {
  dict set excepted $side {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    dict set timed $side [get_full_name [get_property $end endpoint]] 1
  }
}

# ENDPOINTS
# A false path hides its paths from the search, so it is taken out of the session before its own search.
# False paths are therefore searched last, after every other exception has been searched with all in place.
proc endpoints {side search unconstrained} {
  set found {}
  set extra [expr {$unconstrained ? "-unconstrained" : ""}]
  foreach end [find_timing_paths -path_delay $side {*}$search -group_path_count 100000000 -endpoint_path_count 1 {*}$extra] {
    set endpoint [get_full_name [get_property $end endpoint]]
    dict set found $endpoint [list [get_full_name [get_property $end startpoint]] [$end check_role]]
  }
  return $found
}

# Ports by bus, pins by the instance path above the register or SRAM wrapper.
proc scope_of {name} {
  if {[llength [get_ports -quiet $name]]} { return [regsub {\[\d+\]$} $name {[*]}] }
  set instance [file dirname $name]
  if {[string first . $instance] < 0} { return "$instance (top)" }
  return [regsub {\.[^.]*$} $instance {}]
}

proc kind_of {endpoint role} {
  if {[llength [get_ports -quiet $endpoint]]} { return "output port" }
  set pin [regsub {\[\d+\]$} [file tail $endpoint] {}]
  if {[get_property [get_cells [file dirname $endpoint]] ref_name] eq $::sram_master} { return "SRAM $pin" }
  if {[string match *gating* $role]} { return "$pin gating" }
  return $pin
}

set order {}
foreach entry $parsed {
  if {[lindex $entry 3] ne "set_false_path"} { lappend order $entry }
}
foreach entry $parsed {
  if {[lindex $entry 3] eq "set_false_path"} { lappend order $entry }
}
set covered {}
foreach entry $order {
  lassign $entry file line text name flags sides search
  set unconstrained 0
  if {$name eq "set_false_path"} {
    set side_flags [lsearch -all -inline -regexp $flags {^-(setup|hold|rise|fall)$}]
    unset_path_exceptions {*}$side_flags {*}$search
    set unconstrained 1
  }
  foreach side $sides {
    dict set covered $file:$line $side [endpoints $side $search $unconstrained]
  }
}

# REPORT
set output [open $::env(REPORT_FILE) w]
puts $output "MODE $mode\n"
puts $output "SDC files read: [join $files_read {, }]"
if {[llength $files_skipped]} { puts $output "Sourced but not read (no constraints): [join $files_skipped {, }]" }
puts $output "Exception commands: [llength $parsed]\n"
foreach entry $parsed {
  lassign $entry file line text name flags sides search
  puts $output "[file tail $file]:$line  $text"
  puts $output "  Each endpoint is listed once, with the start of its worst path."
  dict for {side ends} [dict get $covered $file:$line] {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts $output [format "  %s endpoints: %d" $check [dict size $ends]]
    set groups {}
    dict for {end found} $ends {
      lassign $found start role
      dict incr groups [list [kind_of $end $role] [scope_of $end] [scope_of $start]]
      dict set excepted $side $end 1
    }
    foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $groups]] {
      lassign $group kind scope start
      puts $output [format "    %6d  %-14s %-44s from %s" $count $kind $scope $start]
    }
  }
  puts $output ""
}
set distinct [dict merge [dict get $excepted max] [dict get $excepted min]]
set timed_distinct [dict merge [dict get $timed max] [dict get $timed min]]
set listed 0
dict for {key sides} $covered { dict for {side ends} $sides { incr listed [dict size $ends] } }
set checks [expr {[dict size [dict get $excepted max]] + [dict size [dict get $excepted min]]}]
set timed_checks [expr {[dict size [dict get $timed max]] + [dict size [dict get $timed min]]}]
puts $output [format "Excepted endpoints in %s: %d of %d timed endpoints" $mode [dict size $distinct] [dict size $timed_distinct]]
puts $output [format "Excepted endpoint checks in %s, setup and hold counted apart: %d of %d" $mode $checks $timed_checks]
puts $output [format "Endpoints summed over the exception commands in %s: %d\n" $mode $listed]
close $output
