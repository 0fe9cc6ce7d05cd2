set stage_input 0_start
set stage_corners {slow fast}
set stage_after_tree 1
source flow/load.tcl
source eco/live/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width_dbu [expr {round($site_width * $dbu)}]

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "$name is not in the start database" }
  return $inst
}

proc iterm_of {path} {
  set pin [lindex [split $path /] end]
  set iterm [[instance [string range $path 0 end-[expr {[string length $pin] + 1}]]] findITerm $pin]
  if {$iterm eq "NULL"} { error "$path is not a pin of the start database" }
  return $iterm
}

# The tree's nets and the scan enable's are dont_touch: each is opened for the one connection.
proc attach {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

remove_fillers
source eco/observe/sites.tcl
free_sites

# TABLE
set rows {}
set table [open $cut_table]
while {[gets $table line] >= 0} {
  if {[string match #* $line] || [string match name\t* $line]} continue
  lappend rows [split $line \t]
}
close $table

# SOURCES
# Every source pin's net is taken before anything is rewired.
set neighbour [instance $cut_neighbour]
set sources {}
foreach row $rows {
  lassign $row name master inputs rewires
  foreach input $inputs {
    lassign [split $input =] pin source
    if {[string first / $source] >= 0 && ![dict exists $sources $source]} {
      set net [[iterm_of $source] getNet]
      if {$net eq "NULL"} { error "$source has no net" }
      dict set sources $source $net
    }
  }
}

# REGISTER
# The new register takes its neighbour's clock leaf, reset and scan enable, and follows it in its chain.
set cut [odb::dbInst_create $block [[ord::get_db] findMaster $cut_master] $cut_register]
# The reset and the scan enable come from the neighbour's buffer tree, at the nearest net that has a load to
# spare under the library's fanout limit of eight.
proc is_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }
proc input_loads {net} { llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }] }
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      lappend nets {*}[tree_nets [[[$iterm getInst] findITerm X] getNet]]
    }
  }
  return $nets
}
proc tree_net {net x y} {
  if {[input_loads $net] < 8} { return $net }
  set root $net
  while {[set driver [$root getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]]} {
    set root [[[$driver getInst] findITerm A] getNet]
  }
  set best NULL
  set best_cost inf
  foreach candidate [tree_nets $root] {
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [input_loads $candidate] >= 8} continue
    lassign [location_of [$driver getInst]] dx dy
    set cost [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$cost < $best_cost} { set best $candidate; set best_cost $cost }
  }
  if {$best eq "NULL"} { error "no net of [$net getName]'s tree has a load to spare" }
  return $best
}
lassign [location_of $neighbour] x y
foreach pin {RESET_B SCE} {
  set net [tree_net [[$neighbour findITerm $pin] getNet] $x $y]
  attach [$cut findITerm $pin] $net
  puts "ECO: $cut_register/$pin on [$net getName] ([input_loads $net] loads)"
}

# Every leaf of the clock tree already drives eight registers, so the new register gets a leaf buffer of its
# own, a twin of its neighbour's on the same branch net.
set leaf_driver [[[$neighbour findITerm CLK] getNet] getFirstOutput]
set branch [[[$leaf_driver getInst] findITerm A] getNet]
set leaf [odb::dbInst_create $block [[$leaf_driver getInst] getMaster] $cut_clock_buffer]
attach [$leaf findITerm A] $branch
set leaf_net [odb::dbNet_create $block ${cut_clock_buffer}_net]
$leaf_net setSigType CLOCK
[$leaf findITerm X] connect $leaf_net
[$cut findITerm CLK] connect $leaf_net
puts "ECO: $cut_register/CLK on $cut_clock_buffer ([[$leaf getMaster] getName]) from [$branch getName] ([input_loads $branch] loads)"
set neighbour_q [[$neighbour findITerm Q] getNet]
# The chain may pass hold buffers on its way to the next scan input: the new register takes them over.
proc reaches_scan_input {iterm} {
  if {[[$iterm getMTerm] getName] eq "SCD"} { return 1 }
  set master [[$iterm getInst] getMaster]
  if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]} { return 0 }
  set out [[[$iterm getInst] findITerm X] getNet]
  foreach load [$out getITerms] {
    if {[$load isOutputSignal]} continue
    if {[reaches_scan_input $load]} { return 1 }
  }
  return 0
}
set successors {}
foreach iterm [$neighbour_q getITerms] {
  if {![$iterm isOutputSignal] && [reaches_scan_input $iterm]} { lappend successors $iterm }
}
if {[llength $successors] != 1} { error "$cut_neighbour reaches [llength $successors] scan inputs, not one" }
set cut_q [odb::dbNet_create $block eco_live_cut]
[$cut findITerm Q] connect $cut_q
attach [$cut findITerm SCD] $neighbour_q
set successor [lindex $successors 0]
$successor disconnect
$successor connect $cut_q
puts "ECO: $cut_register follows $cut_neighbour in the chain, ahead of [[$successor getInst] getName]"
lassign [location_of $neighbour] x y
place_near $cut $x $y
lassign [location_of $cut] x y
place_near $leaf $x $y

# GATES
set outputs [dict create CUT $cut_q]
foreach row $rows {
  lassign $row name master inputs rewires
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach input $inputs {
    lassign [split $input =] pin source
    if {[dict exists $sources $source]} {
      set net [dict get $sources $source]
    } elseif {[dict exists $outputs $source]} {
      set net [dict get $outputs $source]
    } else {
      error "$name/$pin: source $source is neither a pin nor a cell made before it"
    }
    attach [$inst findITerm $pin] $net
  }
  set output [lindex [lmap mterm [[$inst getMaster] getMTerms] {
    expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]} }] 0]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm $output] connect $net
  dict set outputs $name $net
  set target $neighbour
  if {$rewires ne "-"} {
    if {[string match CUT/* $rewires]} {
      set iterm [$cut findITerm [lindex [split $rewires /] end]]
    } else {
      set iterm [iterm_of $rewires]
      set target [$iterm getInst]
    }
    $iterm disconnect
    $iterm connect $net
  }
  lassign [location_of $target] x y
  place_near $inst $x $y
  puts "ECO: $name ($master) at [$inst getLocation]"
}

check_placement
write_db $::env(ECO_RESULTS)/1_cells.odb
