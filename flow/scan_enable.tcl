set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [[$block findBTerm scan_en] getNet]

# PINS ON SCAN_EN
# Every pin that scan_en reaches through the buffers, inverters and delay cells that stand on it now. Those
# repeaters are taken out, whether repair or an earlier build of this tree put them in.
proc enable_loads {net parity} {
  global enable_repeaters
  $net setDoNotTouch 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf_[0-9]+|inv_[0-9]+|dlygate4sd[0-9]_1)$} $master]} {
      $inst setDoNotTouch 0
      lappend enable_repeaters $inst
      set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
      if {[$output getNet] eq "NULL"} continue
      set next [expr {[string match sg13g2_inv_* $master] ? 1 - $parity : $parity}]
      lappend loads {*}[enable_loads [$output getNet] $next]
    } else {
      lappend loads [list $iterm $parity]
    }
  }
  return $loads
}

set enable_repeaters {}
set enable_pins {}
set on_enable {}
foreach load [enable_loads $scan_enable_net 0] {
  lassign $load iterm parity
  if {$parity} { error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes scan_en inverted" }
  lappend enable_pins $iterm
  dict set on_enable $iterm 1
}

# Every scan flop and clock gate must be among them, whatever the netlist adds later.
set missing {}
foreach inst [$block getInsts] {
  set select [$inst findITerm SCE]
  if {$select ne "NULL" && ![dict exists $on_enable $select]} { lappend missing [$inst getName] }
}
if {[llength $missing]} {
  error "[llength $missing] SCE pins are not on scan_en, first [lindex $missing 0]"
}

set old_nets {}
foreach iterm $enable_pins { $iterm disconnect }
foreach repeater $enable_repeaters {
  foreach iterm [$repeater getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend old_nets [$iterm getNet] }
  }
  odb::dbInst_destroy $repeater
}
foreach net $old_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}

# GROUPS BY REGION
# Pins and buffers are cut along the longer side of their box until each group fits one buffer.
proc item_box_side {items} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$width >= $height ? 0 : 1}]
}

proc split_items {items groups} {
  global scan_enable_fanout
  if {$groups <= 1} { return [list $items] }
  set items [lsort -integer -index [item_box_side $items] $items]
  set count [llength $items]
  set first_groups [expr {$groups / 2}]
  set cut [expr {int(round($count * double($first_groups) / $groups))}]
  set cut [expr {min($cut, $first_groups * $scan_enable_fanout)}]
  set cut [expr {max($cut, $count - ($groups - $first_groups) * $scan_enable_fanout)}]
  return [concat [split_items [lrange $items 0 [expr {$cut - 1}]] $first_groups] \
                 [split_items [lrange $items $cut end] [expr {$groups - $first_groups}]]]
}

# A buffer whose loads lie on both sides of an SRAM would land on it, so it is moved out past the halo.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * [$block getDefUnits])}]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc clear_of_macros {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

proc place_at {inst x y} {
  lassign [clear_of_macros $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc pin_item {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y $iterm]
}

# TREE
# Level 1 drives the pins, and each level above drives the buffers of the one below, until one buffer next
# to the port can drive what is left. Every load of a level lies at the same depth.
set tree_names {}
set items [lmap iterm $enable_pins { pin_item $iterm }]
set level 0
while {[llength $items] > $scan_enable_fanout} {
  incr level
  set master [$db findMaster [lindex $scan_enable_buffers [expr {min($level, [llength $scan_enable_buffers]) - 1}]]]
  set groups [expr {int(ceil([llength $items] / double($scan_enable_fanout)))}]
  set next {}
  set index 0
  foreach group [split_items $items $groups] {
    set name scan_enable_${level}_$index
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm X] connect $net
    foreach item $group { [lindex $item 2] connect $net }
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
    place_at $buffer $x $y
    lappend next [list $x $y [$buffer findITerm A]]
    lappend tree_names ${name}_buffer $name
    incr index
  }
  set items $next
}

# ROOT
# In capture scan_en launches from the mean clock arrival of either clock, and reg_clk's short tree puts
# that launch about 0.7 ns ahead of clk's at the fast corner, so the flops whose clock comes late would miss
# hold behind the earliest branches (up to 0.05 ns at the slow corner and 0.017 ns at the fast one in the
# first builds). A delay cell ahead of the root buffer shifts every branch alike, out of the 40 ns cycle's
# plentiful setup margin.
set root [odb::dbInst_create $block [$db findMaster $scan_enable_root] scan_enable_root_buffer]
set root_net [odb::dbNet_create $block scan_enable_root]
set delay [odb::dbInst_create $block [$db findMaster $scan_enable_hold_delay] scan_enable_delay]
set delay_net [odb::dbNet_create $block scan_enable_delayed]
[$delay findITerm A] connect $scan_enable_net
[$delay findITerm X] connect $delay_net
[$root findITerm A] connect $delay_net
[$root findITerm X] connect $root_net
foreach item $items { [lindex $item 2] connect $root_net }
set pin [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set core [$block getCoreArea]
place_at $delay [expr {max([$pin xMin], [$core xMin])}] [expr {max([$pin yMin], [$core yMin])}]
place_at $root [expr {max([$pin xMin], [$core xMin])}] [expr {max([$pin yMin], [$core yMin])}]
lappend tree_names scan_enable_delay scan_enable_delayed scan_enable_root_buffer scan_enable_root
global_connect

# Repair and the later stages leave the tree as it stands.
set_dont_touch [concat $tree_names [list scan_en]]
set scan_enable_depth [expr {$level + 2}]

set listing [open $reports/scan_enable_tree.txt w]
puts $listing "scan_en tree: [llength $enable_pins] pins, $scan_enable_depth buffers deep, [expr {[llength $tree_names] / 2}] buffers"
close $listing
