source flow/settings.tcl
set part $::env(REPORT_PART)
switch $part {
  setup { set mode func; set corner slow }
  hold { set mode func; set corner fast }
  shift { set mode shift; set corner slow }
  capture { set mode capture; set corner slow }
  capture_hold { set mode capture; set corner fast }
  default { error "unknown part $part, not setup, hold, shift, capture or capture_hold" }
}
# A speed grade other than the base one has its own SDC of each mode, named with its frequency.
set grade [expr {[info exists ::env(REPORT_GRADE)] && $::env(REPORT_GRADE) ne "" ? "_$::env(REPORT_GRADE)" : ""}]
set mode_sdc constraints/$mode$grade.sdc
set libs [set ${corner}_libs]
regexp {sg13g2_stdcell_(\w+)\.lib$} [lindex $libs 0] -> corner_name
set spef $::env(REPORT_SPEF_DIR)/$corner_name.spef
if {![file readable $spef]} { error "no parasitics for $corner_name: cannot read $spef" }

# LAYOUT AND PARASITICS
# The SDC picks its port reference register from the propagated clock arrivals, so the parasitics are read
# before it. They are read again after it, because a load set after the first read is otherwise timed on
# the reduced nets of that read.
foreach lib $libs { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(FLOW_RESULTS)/12_final.def
read_spef $spef
set ::clock_tree_built 1
read_sdc $mode_sdc
foreach clock [all_clocks] { set_propagated_clock $clock }
read_spef $spef

# A SPEF of another layout leaves nets without parasitics.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { error "cannot read report_parasitic_annotation" }
if {$unannotated > 0} { error "$unannotated drivers have no parasitics in $spef, which is not of this layout" }

# NAMES
# Unit is the instance path above the register or SRAM wrapper, stage the register name without its index.
proc unit_of {name} {
  if {[llength [get_ports -quiet $name]]} { return "port" }
  set instance [file dirname $name]
  if {[string first . $instance] < 0} { return "(top)" }
  if {[get_property [get_cells $instance] ref_name] eq $::sram_master} { return [regsub {\.[^.]*\.[^.]*$} $instance {}] }
  return [regsub {\.[^.]*$} $instance {}]
}

source scripts/stage_table.tcl

proc stage_of {name} {
  set stage [pipeline_stage $name]
  if {$stage ne ""} { return $stage }
  if {[llength [get_ports -quiet $name]]} { return [regsub {\[\d+\]$} $name {}] }
  set instance [file dirname $name]
  if {[get_property [get_cells $instance] ref_name] eq $::sram_master} {
    return "[lindex [split $instance .] end-1] [regsub {\[\d+\]$} [file tail $name] {}]"
  }
  set register [lindex [split $instance .] end]
  return [regsub {(\[\d+\])*\$.*$} $register {}]
}

# Each path end as {slack check start end clocks bound}, worst first, from the worst 200 of each path group.
proc worst {side count search {filter {}}} {
  set found {}
  foreach end [find_timing_paths -path_delay $side {*}$search -group_path_count 200 -endpoint_path_count 1] {
    if {$filter ne "" && ![$filter $end]} continue
    set bound [expr {[$end is_path_delay] ? "max delay" : "clock"}]
    set clocks [lmap clock [list [get_property $end startpoint_clock] [get_property $end endpoint_clock]] {
      expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_property $clock name]}
    }]
    lappend found [list [get_property $end slack] [$end check_role] [get_full_name [get_property $end startpoint]] \
                     [get_full_name [get_property $end endpoint]] [join $clocks " to "] $bound]
  }
  lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]
}

proc not_bounded {end} { expr {![$end is_path_delay]} }

proc table {output title paths} {
  puts $output "$title\n"
  if {![llength $paths]} {
    puts $output "  no paths\n"
    return 1
  }
  set start_width [tcl::mathfunc::max 11 {*}[lmap path $paths { string length [lindex $path 2] }]]
  set end_width [tcl::mathfunc::max 9 {*}[lmap path $paths { string length [lindex $path 3] }]]
  set row "  %8s  %-12s  %-${start_width}s  %-${end_width}s  %s"
  puts $output [format $row slack_ns check "start point" "end point" "unit / stage"]
  foreach path $paths {
    lassign $path slack role start end
    puts $output [format $row [format %.3f $slack] $role $start $end "[unit_of $end] / [stage_of $end]"]
  }
  puts $output ""
  return 0
}

set output [open $::env(REPORT_FILE) w]
puts $output "[string toupper $part]: mode $mode, corner $corner_name, parasitics $spef\n"
set empty {}

# SETUP GROUPS
if {$part eq "setup"} {
  set srams [get_cells -filter "ref_name == $sram_master" *]
  set registers {}
  foreach cell [get_cells -of_objects [all_registers -edge_triggered -clock_pins]] {
    if {[get_property $cell ref_name] ne $sram_master} { lappend registers $cell }
  }
  set crossings [concat [worst max 5 [list -from [get_clocks clk] -to [get_clocks reg_clk]]] \
                        [worst max 5 [list -from [get_clocks reg_clk] -to [get_clocks clk]]]]
  set groups [list \
    "Register to register" [worst max 5 [list -from $registers -to $registers] not_bounded] \
    "SRAM read (SRAM clock to register)" [worst max 5 [list -from $srams -to $registers]] \
    "SRAM write (register to SRAM input)" [worst max 5 [list -from $registers -to $srams]] \
    "Input ports" [worst max 5 [list -from [all_inputs -no_clocks]]] \
    "Output ports" [worst max 5 [list -to [all_outputs]]] \
    "Clock-crossing bounds (clk and reg_clk max delay)" [lrange [lsort -real -index 0 $crossings] 0 4]]
  foreach {title paths} $groups {
    if {[table $output "$title, worst five setup paths" $paths]} { lappend empty $title }
  }

  # CLOCK GATE ENABLES
  # Each gate's clock pin sits earlier in the tree than the flops behind it, so its enable path is listed
  # for every gate.
  set gate_paths {}
  foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
    lappend gate_paths {*}[worst max 1 [list -to [get_pins [get_full_name $gate]/GATE]]]
  }
  set gate_title "Clock gate enables, worst setup path of each of [llength $gate_paths] gates"
  if {[table $output $gate_title [lsort -real -index 0 $gate_paths]]} { lappend empty "clock gate enables" }
}

# HOLD
if {$part in {hold capture_hold}} {
  if {[table $output "Worst five hold paths" [worst min 5 {}]]} { lappend empty $part }
}

# SHIFT AND CAPTURE BOUNDS
# The worst path of each kind of check, clock pair and bound, and the full report of the worst of all.
if {$part in {shift capture}} {
  set paths [worst max 1000 {}]
  set groups {}
  foreach path $paths {
    lassign $path slack role start end clocks bound
    set group [list $role $clocks $bound]
    if {![dict exists $groups $group]} { dict set groups $group $path }
  }
  puts $output "Worst setup path of each check, clock pair and bound\n"
  set row "  %-14s %-20s %-10s %8s  %s"
  puts $output [format $row check clocks bound slack_ns "start point -> end point"]
  dict for {group path} $groups {
    lassign $path slack role start end clocks bound
    puts $output [format $row $role $clocks $bound [format %.3f $slack] "$start -> $end"]
  }
  puts $output ""
  if {![llength $paths]} {
    lappend empty $part
  } else {
    lassign [lindex $paths 0] slack role start end
    puts $output "Worst setup path in $mode\n"
    set end_object [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
    with_output_to_variable text [list report_checks -path_delay max -to $end_object -format full -digits 3]
    puts $output $text
  }
}

# PER-STAGE REPORT AGAINST THE SIGN-OFF PARASITICS
# The five tightest register and SRAM data endpoints of the per-stage report, timed again here.
if {$part eq "setup" && [info exists ::env(REPORT_ENDPOINTS)]} {
  set listed {}
  set input [open $::env(REPORT_ENDPOINTS)]
  while {[gets $input line] >= 0} {
    if {[regexp {^(\S+)(?:\s+\(\S+\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> endpoint slack]} {
      set endpoint [string map {\\ {}} $endpoint]
      if {[string match */D $endpoint] || [string match *u_sram/A_* $endpoint]} { lappend listed [list $slack $endpoint] }
    }
  }
  close $input
  if {![llength $listed]} { error "no endpoints in $::env(REPORT_ENDPOINTS)" }
  puts $output "Per-stage report against the sign-off parasitics, five tightest endpoints\n"
  puts $output "The per-stage report times the layout in OpenROAD on the sign-off's slow-corner SPEF. The sign-off"
  puts $output "column is this session, on the SPEF of the mode and corner above.\n"
  puts $output [format "  %-84s %10s %10s %8s" endpoint stage_ns signoff_ns diff_ns]
  foreach entry [lrange [lsort -real -index 0 $listed] 0 4] {
    lassign $entry routed endpoint
    set ends [find_timing_paths -path_delay max -to [get_pins $endpoint] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { error "$endpoint has no setup path here" }
    set signoff [get_property [lindex $ends 0] slack]
    puts $output [format "  %-84s %10.3f %10.3f %8.3f" $endpoint $routed $signoff [expr {$signoff - $routed}]]
  }
  puts $output ""
}

close $output
if {[llength $empty]} { error "no paths found for: [join $empty {, }]" }
