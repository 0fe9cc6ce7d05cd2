source flow/settings.tcl
source eco/fast/settings.tcl
source eco/observe/sites.tcl
set pass $::env(ECO_SIZE_PASS)
set pass_input [dict get $sizing_passes $pass input]
set pass_sdc [dict get $sizing_passes $pass sdc]
set target [dict get $sizing_passes $pass target]

# LAYOUT AND PARASITICS
# The database is timed on the sign-off's slow-corner parasitics of the start layout, under the pass's
# constraints. A resized cell keeps its wires until the route stage, so only its pin loads and drive change
# here.
set spef $::env(ECO_SPEF)
foreach lib $slow_libs { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(ECO_RESULTS)/$pass_input.odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $pass_sdc
foreach clock [all_clocks] { set_propagated_clock $clock }
read_spef $spef

set block [ord::get_db_block]
set site_width_dbu [expr {round($site_width * [$block getDefUnits])}]
remove_fillers
free_sites

# SIZE FAMILIES
# Masters that differ only in their drive suffix, narrowest first.
set families {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} [$master getName] -> base drive]} {
      dict lappend families $base [list $drive [$master getName]]
    }
  }
}
dict for {base sizes} $families {
  dict set families $base [lmap size [lsort -integer -index 0 $sizes] {lindex $size 1}]
}

# A cell may be sized if it is combinational logic off the clock nets and not one of release 1.3's
# observation cells, whose loads the capture test was run with.
proc sizable {inst} {
  global families sizing_excluded
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isFixed]} { return 0 }
  if {![regexp {^(sg13g2_[a-z0-9]+)_\d+$} [$master getName] -> base] || $base in $sizing_excluded} { return 0 }
  if {[llength [dict get $families $base]] < 2} { return 0 }
  if {[get_property [get_lib_cells */[$master getName]] is_sequential]} { return 0 }
  foreach pattern $::sizing_excluded_instances {
    if {[string match $pattern [$inst getName]]} { return 0 }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

# A wider master takes the free sites right of the cell, and those left of it if the right ones are too few.
# Returns the cell's new origin and the sites that it takes, or "" if it does not fit; a cell that keeps its
# origin has not moved.
proc fits {inst master} {
  global free_rows site_width_dbu
  set box [$inst getBBox]
  set y [$box yMin]
  set growth [expr {[$master getWidth] - ([$box xMax] - [$box xMin])}]
  if {$growth <= 0} { return [list [$box xMin] $y {}] }
  set right 0
  set left 0
  set index 0
  set taken {}
  foreach run [dict get $free_rows $y] {
    lassign $run x0 x1
    if {$x0 == [$box xMax]} {
      set right [expr {min($x1 - $x0, $growth)}]
      lappend taken [list $index $right 0]
    } elseif {$x1 == [$box xMin]} {
      set left [expr {$x1 - $x0}]
      set left_index $index
    }
    incr index
  }
  set shift [expr {$growth - $right}]
  if {$shift == 0} { return [list [$box xMin] $y $taken] }
  if {$left < $shift} { return "" }
  lappend taken [list $left_index 0 $shift]
  return [list [expr {[$box xMin] - $shift}] $y $taken]
}

proc take_sites {inst sites} {
  global free_rows
  lassign $sites x y taken
  set runs [dict get $free_rows $y]
  foreach entry $taken {
    lassign $entry index from_left from_right
    lassign [lindex $runs $index] x0 x1 orient
    set runs [lreplace $runs $index $index [list [expr {$x0 + $from_left}] [expr {$x1 - $from_right}] $orient]]
  }
  dict set free_rows $y $runs
  $inst setLocation $x $y
}

# A combinational cell that the buffer fallback may relieve of its output net.
proc bufferable {inst pin} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match eco_observe_* [$inst getName]]} { return 0 }
  if {[get_property [get_lib_cells */[$master getName]] is_sequential]} { return 0 }
  # Hold delay cells are slow on purpose.
  if {[string match sg13g2_dlygate* [$master getName]]} { return 0 }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} { return 0 }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "CORE"} { return 0 }
  }
  return 1
}

# Moves every load of the cell's output net to a new net behind a buffer placed beside the cell.
proc buffer_output {inst pin index} {
  global buffer_master
  set block [ord::get_db_block]
  set driver [$inst findITerm $pin]
  set net [$driver getNet]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] eco_fast_buffer_$index]
  set box [$inst getBBox]
  place_near $buffer [$box xMax] [$box yMin]
  set buffered [odb::dbNet_create $block eco_fast_net_$index]
  foreach load $loads {
    $load disconnect
    $load connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  return [$buffer getName]
}

proc end_slack {pin} {
  get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack
}

proc worst_slack {} {
  expr {[sta::worst_slack_cmd max] * 1e9}
}

proc ends_below {target} {
  llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $target]
}

# PATHS
# Each endpoint below the target gets the single resize on its worst path that gains it most, again and
# again, while no other endpoint falls below the target or the worst slack.
set report [open $::env(ECO_REPORTS)/sizing_$pass.txt w]
puts $report "# $pass: target $target ns at the slow corner, [file tail $pass_sdc]"
set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $target]
puts $report "before: worst [format %.3f [worst_slack]] ns, [llength $ends] endpoints below the target"
set changed {}
set buffers {}
set buffering [dict get $sizing_passes $pass buffer]
foreach end $ends {
  set end_pin [get_property $end endpoint]
  set end_name [get_full_name $end_pin]
  if {[end_slack $end_pin] >= $target} continue
  puts $report "\n$end_name: [format %.3f [end_slack $end_pin]] ns"
  for {set round 0} {$round < $sizing_rounds} {incr round} {
    set slack [end_slack $end_pin]
    if {$slack >= $target} break
    set worst [worst_slack]
    set below [ends_below $target]

    # Stages of the worst path, slowest first.
    set stages {}
    set drivers {}
    set previous ""
    foreach point [get_property [lindex [find_timing_paths -path_delay max -to $end_pin] 0] points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst ne "NULL" && [sizable $inst]} { lappend stages [list [expr {$arrival - $previous}] $inst] }
        if {$inst ne "NULL"} { lappend drivers [list [expr {$arrival - $previous}] $inst [get_property $pin lib_pin_name]] }
      }
      set previous $arrival
    }
    set stages [lrange [lsort -real -decreasing -index 0 $stages] 0 [expr {$sizing_stages - 1}]]

    # Each other size of each stage, kept only if the endpoint gains and nothing else loses.
    set best ""
    set best_slack $slack
    set best_gain $slack
    foreach stage $stages {
      set inst [lindex $stage 1]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      regexp {^(sg13g2_[a-z0-9]+)_\d+$} $master -> base
      foreach candidate [dict get $families $base] {
        if {$candidate eq $master} continue
        set sites [fits $inst [[ord::get_db] findMaster $candidate]]
        if {$sites eq ""} {
          puts "ECO: $name as $candidate does not fit"
          continue
        }
        replace_cell [get_cells $name] $candidate
        set new_slack [end_slack $end_pin]
        puts "ECO: $name as $candidate gives [format %.3f $new_slack], worst [format %.3f [worst_slack]]"
        # A resize that moves the cell must gain clearly more than one in place.
        set moves [expr {[lindex $sites 0] != [[$inst getBBox] xMin]}]
        set gain [expr {$new_slack - ($moves ? $sizing_move_premium : 0)}]
        if {$gain > $best_gain + 0.001 && [worst_slack] >= min($worst, $target) - 0.0005 && [ends_below $target] <= $below} {
          set best [list $name $master $candidate $sites]
          set best_gain $gain
          set best_slack $new_slack
        }
        replace_cell [get_cells $name] $master
      }
    }
    # A pass that allows it puts a buffer behind the slowest stage that no resize helps, if that stage is
    # slower than the limit and its net reaches no macro pin, port or clock.
    if {$best eq ""} {
      set slowest [lindex [lsort -real -decreasing -index 0 $drivers] 0]
      lassign $slowest delay inst pin
      if {!$buffering || $slowest eq "" || $delay < $buffer_min_delay || ![bufferable $inst $pin]} {
        puts $report "  no resize gains more"
        break
      }
      set buffer [buffer_output $inst $pin [dict size $buffers]]
      dict set buffers $buffer [$inst getName]
      puts $report [format "  %-60s %s behind %s/%s, a stage of %.3f ns; %.3f ns with its new net unextracted" \
                      $buffer $buffer_master [$inst getName] $pin $delay [end_slack $end_pin]]
      continue
    }
    lassign $best name master candidate sites
    set inst [$block findInst $name]
    set moved [expr {[lindex $sites 0] != [[$inst getBBox] xMin] ? " (moved [expr {([[$inst getBBox] xMin] - [lindex $sites 0]) / $site_width_dbu}] sites left)" : ""}]
    if {![dict exists $changed $name]} { dict set changed $name [list $master [$inst getLocation]] }
    replace_cell [get_cells $name] $candidate
    take_sites $inst $sites
    puts $report [format "  %-60s %s -> %s  %.3f ns%s" $name $master $candidate $best_slack $moved]
  }
}
puts $report "\nafter: worst [format %.3f [worst_slack]] ns, [ends_below $target] endpoints below the target"
puts $report "cells resized: [dict size $changed]"
puts $report "buffers added: [dict size $buffers]"
dict for {buffer name} $buffers {
  puts $report "buffered $name $buffer"
}
dict for {name start} $changed {
  lassign $start master location
  set inst [$block findInst $name]
  set moved [expr {[$inst getLocation] ne $location ? "moved" : "in place"}]
  puts $report "resized $name $master [[$inst getMaster] getName] $moved"
}
close $report

# LEGALIZATION
# Every other cell is locked, so only resized cells could move; the check below fails if one did.
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  lassign [dict get $locations [$inst getName]] location status
  $inst setPlacementStatus $status
  if {[$inst getLocation] ne $location} { error "[$inst getName] moved in legalization" }
}
check_placement

write_db $::env(ECO_RESULTS)/$pass.odb
