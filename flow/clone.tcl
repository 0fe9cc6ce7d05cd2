set stage_input 7_place
source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# LOADS BEHIND REPEATERS
# A register's loads are the pins that its output reaches through buffers, inverters and delay cells, so the
# repeaters of the placement do not hide a wide fanout. Each load keeps the number of inversions on its way.
proc is_repeater {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && [regexp {^sg13g2_(buf_[0-9]+|inv_[0-9]+|dlygate4sd[1-3]_1)$} [$master getName]]}]
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc collect_loads {net parity repeaters_name} {
  upvar 1 $repeaters_name repeaters
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [expr {[is_repeater $inst] ? [repeater_output $inst] : ""}]
    if {$output ne "" && [$output getNet] ne "NULL"} {
      lappend repeaters $inst
      set next [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? 1 - $parity : $parity}]
      lappend loads {*}[collect_loads [$output getNet] $next repeaters]
    } else {
      lappend loads [list $iterm $parity]
    }
  }
  return $loads
}

proc pin_location {load} {
  set iterm [lindex $load 0]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# SPLIT BY LOCATION
# Loads are cut along the longer side of their box until there are as many groups as drivers.
proc split_loads {loads groups} {
  if {$groups <= 1} { return [list $loads] }
  set points [lmap load $loads { list {*}[pin_location $load] $load }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set first_groups [expr {$groups / 2}]
  set cut [expr {int(round([llength $points] * double($first_groups) / $groups))}]
  set first [lmap point [lrange $points 0 [expr {$cut - 1}]] { lindex $point 2 }]
  set second [lmap point [lrange $points $cut end] { lindex $point 2 }]
  return [concat [split_loads $first $first_groups] [split_loads $second [expr {$groups - $first_groups}]]]
}

proc centre_of {loads} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [pin_location $load] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

proc place_near {inst loads} {
  lassign [centre_of $loads] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# REGISTERS TO CLONE
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$master findMTerm SCD] eq "NULL"} continue
  set name [$inst getName]
  if {![string match $clone_scope_lanes $name] && ![string match $clone_scope_sequencer $name]} continue
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} continue
  set repeaters {}
  set loads [collect_loads [$q getNet] 0 repeaters]
  if {[llength $loads] > $clone_max_loads} {
    lappend candidates [list $inst $loads $repeaters]
  }
}

# The scan_en tree is freed for the copies, which join their originals' SCE nets, and built again after them.
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}

# CLONE
# The repeaters behind the register are taken out, and each group of loads gets its own copy of the flop near
# its centre, with one new inverter where some of its loads want the complement. The copies join the scan
# chain right behind the original, so the chain still passes every flop.
set inverter [$db findMaster $clone_inverter]
set cloned {}
foreach candidate $candidates {
  lassign $candidate inst loads repeaters
  set name [$inst getName]
  set q_net [[$inst findITerm Q] getNet]

  foreach repeater $repeaters {
    set output [[repeater_output $repeater] getNet]
    if {[llength [$output getBTerms]]} { error "$name reaches a port through [$repeater getName]" }
  }
  foreach repeater $repeaters {
    set output [[repeater_output $repeater] getNet]
    odb::dbInst_destroy $repeater
    if {[llength [$output getITerms]] == 0} { odb::dbNet_destroy $output }
  }
  foreach load $loads {
    lassign $load iterm parity
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  }

  # The chain adds one scan load to each driver, so every group leaves a place free for it.
  set chain_load ""
  set functional {}
  foreach load $loads {
    lassign $load iterm parity
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      if {$parity} { error "$name reaches its scan successor inverted" }
      set chain_load $iterm
    } else {
      lappend functional $load
    }
  }
  set count [expr {int(ceil(double([llength $functional]) / ($clone_group_loads - 1)))}]
  set groups [split_loads $functional $count]

  # The original keeps the group nearest to it.
  lassign [$inst getLocation] home_x home_y
  set home_group 0
  set best ""
  set index 0
  foreach group $groups {
    lassign [centre_of $group] x y
    set distance [expr {abs($x - $home_x) + abs($y - $home_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set home_group $index
    }
    incr index
  }

  set previous $q_net
  set drivers [list [$inst getName]]
  set index 0
  foreach group $groups {
    if {$index == $home_group} {
      set driver_net $q_net
    } else {
      set copy [odb::dbInst_create $block [$inst getMaster] ${name}_copy$index]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        if {$pin in {Q Q_N SCD}} continue
        [$copy findITerm $pin] connect [$iterm getNet]
      }
      set driver_net [odb::dbNet_create $block ${name}_copy${index}_q]
      [$copy findITerm Q] connect $driver_net
      [$copy findITerm SCD] connect $previous
      set previous $driver_net
      place_near $copy $group
      set region [$inst getRegion]
      if {$region ne "NULL"} { $region addInst $copy }
      lappend drivers [$copy getName]
    }
    set inverted {}
    foreach load $group {
      lassign $load iterm parity
      if {$parity} {
        lappend inverted $load
      } else {
        $iterm connect $driver_net
      }
    }
    if {[llength $inverted]} {
      set complement [odb::dbInst_create $block $inverter ${name}_complement$index]
      [$complement findITerm A] connect $driver_net
      set complement_net [odb::dbNet_create $block ${name}_complement${index}_y]
      [$complement findITerm Y] connect $complement_net
      foreach load $inverted { [lindex $load 0] connect $complement_net }
      place_near $complement $inverted
    }
    incr index
  }
  if {$chain_load ne ""} { $chain_load connect $previous }
  lappend cloned [list $name [llength $loads] $drivers]
}
global_connect

# SCAN ENABLE TREE
# The copies share their originals' SCE nets, which then exceed the fanout limit.
source flow/scan_enable.tcl

# LEGALIZE AND REBUFFER
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# LIST
set listing [open $reports/cloned_registers.txt w]
puts $listing [format "%-96s %6s %7s  %s" register loads copies loads_after]
set copies 0
foreach entry $cloned {
  lassign $entry name before drivers
  set after {}
  foreach driver $drivers {
    set repeaters {}
    lappend after [llength [collect_loads [[[$block findInst $driver] findITerm Q] getNet] 0 repeaters]]
  }
  puts $listing [format "%-96s %6d %7d  %s" $name $before [expr {[llength $drivers] - 1}] [join $after ,]]
  incr copies [expr {[llength $drivers] - 1}]
}
puts $listing "\n[llength $cloned] registers over $clone_max_loads loads, $copies copies"
close $listing

write_db $results/8_clone.odb
write_def $results/8_clone.def
write_verilog $results/8_clone.v
