set stage_input 5_global_place
source flow/load.tcl

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# CLOCK OF EACH FLOP
# Trace the clock pin back through buffers, inverters and clock gates to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set source ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set source $input }
    }
    if {$source eq ""} { return "" }
    set net [$source getNet]
  }
  return ""
}

# SYNCHRONIZER GROUPS
# A synchronizer's flops stay together in stage order, so a stage that is not the last feeds only the next
# stage and no chain ends on it.
proc stage_order {flops} {
  set next {}
  set fed {}
  foreach flop $flops {
    set q [[$flop findITerm Q] getNet]
    foreach other $flops {
      if {$other ne $flop && [[$other findITerm D] getNet] eq $q} {
        dict set next $flop $other
        lappend fed $other
      }
    }
  }
  set order {}
  foreach flop $flops {
    if {$flop in $fed} continue
    while {$flop ne ""} {
      lappend order $flop
      set flop [expr {[dict exists $next $flop] ? [dict get $next $flop] : ""}]
    }
  }
  return $order
}

set input [open $::env(FLOW_SYNCHRONIZERS)]
set synchronizers [split [string trim [read $input]] \n]
close $input

set groups {}
set sync_groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {clk reg_clk}} {
    error "[$inst getName] is clocked from '$port'"
  }
  set name [$inst getName]
  set scope [join [lrange [split $name .] 0 end-1] .]
  if {$scope in $synchronizers} {
    dict lappend sync_groups [list $port $scope] $inst
  } else {
    dict lappend groups $port [list $inst]
  }
}
dict for {key flops} $sync_groups {
  dict lappend groups [lindex $key 0] [stage_order $flops]
}

# ORDER BY LOCATION
# Chains cut the core into vertical strips, and each chain runs up and down its strip in bands.
proc group_location {group} {
  set inst [lindex $group 0]
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc order_chains {groups count band} {
  set placed [lmap group $groups { list {*}[group_location $group] $group }]
  set placed [lsort -integer -index 0 $placed]
  set total 0
  foreach item $placed { incr total [llength [lindex $item 2]] }
  set chains {}
  set chain {}
  set size 0
  set index 0
  foreach item $placed {
    lappend chain $item
    incr size [llength [lindex $item 2]]
    if {$size >= ($index + 1) * double($total) / $count && [llength $chains] < $count - 1} {
      lappend chains $chain
      set chain {}
      incr index
    }
  }
  lappend chains $chain
  set ordered {}
  foreach chain $chains {
    set rows {}
    foreach item $chain { dict lappend rows [expr {[lindex $item 1] / $band}] $item }
    set flops {}
    set upward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set items [lsort -integer -index 0 [dict get $rows $row]]
      if {!$upward} { set items [lreverse $items] }
      set upward [expr {!$upward}]
      foreach item $items { lappend flops {*}[lindex $item 2] }
    }
    lappend ordered $flops
  }
  return $ordered
}

set band [expr {round(50.0 * [$block getDefUnits])}]
set chains [order_chains [dict get $groups clk] $core_chains $band]
lappend chains {*}[order_chains [dict get $groups reg_clk] 1 $band]

# STITCH
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set report [open $reports/scan_chains.txt w]
set index 0
foreach flops $chains {
  set previous [port_net $block scan_in\[$index\]]
  foreach flop $flops {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set scan_select [$flop findITerm SCE]
    $scan_select disconnect
    $scan_select connect $scan_enable
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block [$flop getName]_scan]
    }
    set previous [$q getNet]
  }

  # Scan outputs were tied low in the RTL, and the last flop of each chain now drives them.
  set out [$block findBTerm scan_out\[$index\]]
  set old [$out getNet]
  $out disconnect
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} { odb::dbInst_destroy $inst }
  }
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
  $out connect $previous
  puts $report "chain $index [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
  incr index
}
close $report

write_db $results/6_scan_stitch.odb
