set stage_input 0_start
set stage_corners {slow fast}
set stage_after_tree 1
source flow/load.tcl
source eco/observe/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width_dbu [expr {round($site_width * $dbu)}]

# FOLD TABLE
# Rows: macro_number macro bit position pin pins term net ..., in the order of each bit's XOR chain.
set chains {}
set table [open $::env(ECO_TABLE)]
while {[gets $table line] >= 0} {
  if {[string match #* $line] || [string match macro_number* $line]} continue
  lassign [split $line \t] number macro bit position pin pins term net
  if {![dict exists $chains $macro $bit]} { dict set chains $macro $bit {} }
  dict set chains $macro $bit [linsert [dict get $chains $macro $bit] end [list $pin $net]]
}
close $table

# Finds the net on a macro pin, which must be the one that the table was made from.
proc pin_net {macro pin expected} {
  set iterm [[[ord::get_db_block] findInst $macro] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $expected} {
    error "$macro/$pin is not on $expected: the fold table does not match the start database"
  }
  return $net
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  place_near $inst $x $y
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc location_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

remove_fillers
source eco/observe/sites.tcl
free_sites

# READ REGISTERS
# Each bit of the read register is the one flop on its A_DOUT net.
proc read_flop {macro bit} {
  set net [[[[ord::get_db_block] findInst $macro] findITerm A_DOUT\[$bit\]] getNet]
  set flops {}
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_sdfrbpq_* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $iterm
    }
  }
  if {[llength $flops] != 1} { error "$macro/A_DOUT\[$bit\] reaches [llength $flops] read register flops" }
  return [lindex $flops 0]
}

# SCAN_MODE TREE
# One root buffer on the port's net, a branch buffer at each macro, and leaf buffers that each drive the
# select pins of up to eight multiplexers.
set mode_root [odb::dbInst_create $block [[ord::get_db] findMaster $mode_buffer] eco_observe_mode_root]
[$mode_root findITerm A] connect [$block findNet scan_mode]
set mode_root_net [new_net eco_observe_mode_root_net]
[$mode_root findITerm X] connect $mode_root_net
set mode_root_points {}

set added 0
dict for {macro bits} $chains {
  set short [lindex [split $macro .] 1]
  set selects {}
  dict for {bit chain} $bits {
    set flop_d [read_flop $macro $bit]
    lassign [location_of $flop_d] x y
    set mux [new_cell $select_cell eco_observe_${short}_mux_$bit $x $y]

    # FOLD
    lassign [lindex $chain 0] pin net_name
    set fold [pin_net $macro $pin $net_name]
    set position 0
    foreach leaf [lrange $chain 1 end] {
      lassign $leaf pin net_name
      incr position
      set gate [new_cell $fold_gate eco_observe_${short}_xor_${bit}_$position $x $y]
      [$gate findITerm A] connect $fold
      [$gate findITerm B] connect [pin_net $macro $pin $net_name]
      set fold [new_net eco_observe_${short}_fold_${bit}_$position]
      [$gate findITerm X] connect $fold
      incr added
    }

    # MULTIPLEXER
    set dout [$flop_d getNet]
    [$mux findITerm A0] connect $dout
    [$mux findITerm A1] connect $fold
    $flop_d disconnect
    set captured [new_net eco_observe_${short}_captured_$bit]
    [$mux findITerm X] connect $captured
    $flop_d connect $captured
    lappend selects [list [$mux findITerm S] $x $y]
    incr added
  }

  # Leaf buffers take the selects in bit order, and the branch buffer sits at their centre.
  set leaves {}
  for {set first 0} {$first < [llength $selects]} {incr first $mode_fanout} {
    set group [lrange $selects $first [expr {$first + $mode_fanout - 1}]]
    set xs [lmap select $group { lindex $select 1 }]
    set ys [lmap select $group { lindex $select 2 }]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set index [llength $leaves]
    set leaf [new_cell $mode_buffer eco_observe_${short}_mode_$index $x $y]
    set leaf_net [new_net eco_observe_${short}_mode_net_$index]
    [$leaf findITerm X] connect $leaf_net
    foreach select $group { [lindex $select 0] connect $leaf_net }
    lappend leaves [list $leaf $x $y]
    incr added
  }
  set xs [lmap leaf $leaves { lindex $leaf 1 }]
  set ys [lmap leaf $leaves { lindex $leaf 2 }]
  set x [expr {int([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
  set y [expr {int([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
  set branch [new_cell $mode_buffer eco_observe_${short}_mode_branch $x $y]
  [$branch findITerm A] connect $mode_root_net
  set branch_net [new_net eco_observe_${short}_mode_branch_net]
  [$branch findITerm X] connect $branch_net
  foreach leaf $leaves { [[lindex $leaf 0] findITerm A] connect $branch_net }
  lappend mode_root_points [list $x $y]
  incr added
}

# The root sits halfway between the port and the branches.
set port_box [[lindex [[$block findBTerm scan_mode] getBPins] 0] getBBox]
set x [expr {[$port_box xMin]}]
set y [expr {[$port_box yMin]}]
foreach point $mode_root_points {
  set x [expr {$x + [lindex $point 0]}]
  set y [expr {$y + [lindex $point 1]}]
}
set count [expr {[llength $mode_root_points] + 1}]
place_near $mode_root [expr {int($x / $count)}] [expr {int($y / $count)}]
incr added
puts "ECO: $added cells added"

check_placement

write_db $::env(ECO_RESULTS)/1_cells.odb
