set stage_input 8_clone
set stage_corners {slow fast}
source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SRAM CLOCK PINS
# The SRAMs leave the register tree while it is built. They are hung on it afterwards, far enough upstream to
# be clocked ahead of the registers. The test port's clock takes the same tap as the functional one.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach pin_name {A_CLK A_BIST_CLK} {
    set pin [$inst findITerm $pin_name]
    if {[[$pin getNet] getName] ne "clk"} { error "[$inst getName]/$pin_name is not clocked from clk" }
    $pin disconnect
  }
  lappend srams $inst
}

# TREES
# Buffers only: the SRAM taps hang on tree nets that carry clk uninverted.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -buf_list $cts_buffers \
  -root_buf $cts_root_buffer

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# SRAM TAPS
# Midway between the early and the late arrival at the slow corner.
proc arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene slow -digits 5 [get_pins $pin_name]]
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} { error "no arrival at $pin_name" }
  return [expr {($early + $late) / 2.0}]
}

# Tree nets that carry clk uninverted, with their driving buffer. The taps themselves are left out, since a
# tap hung on another tap's net can close a loop when both move.
proc tree_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {[string match sram_clock_tap_* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL"} continue
    lappend found [list [$output getNet] $inst]
    lappend found {*}[tree_nets [$output getNet]]
  }
  return $found
}

proc fanout {net} {
  llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]
}

proc find_candidates {} {
  global candidates
  set candidates {}
  foreach entry [tree_nets [[ord::get_db_block] findNet clk]] {
    lassign $entry net driver
    lassign [$driver getLocation] x y
    lappend candidates [list $net $driver [arrival [$driver getName]/X] $x $y]
  }
}

set register_mean [mean_clock_arrival clk slow]
set target [expr {$register_mean - $sram_clock_lead}]
find_candidates

# Each SRAM takes the tree net whose arrival, with the tap buffer and the wire on top, comes nearest the
# target. A second pass corrects every choice by what the first one missed.
proc choose_tap {sram offset} {
  global candidates cts_cluster_size sram_tap_reach target dbu
  lassign [[$sram findITerm A_CLK] getAvgXY] found pin_x pin_y
  set best ""
  foreach candidate $candidates {
    lassign $candidate net driver time x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $sram_tap_reach || [fanout $net] >= $cts_cluster_size} continue
    set cost [expr {abs($time + $offset - $target)}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $driver [expr {$time + $offset}]] }
  }
  if {$best eq ""} { error "no tree net within $sram_tap_reach um of [$sram getName]" }
  return [lrange $best 1 end]
}

# The tap buffer stands halfway between the tree and the clock pin.
proc hang_tap {sram tap net driver} {
  lassign [[$sram findITerm A_CLK] getAvgXY] found pin_x pin_y
  lassign [$driver getLocation] x y
  set input [$tap findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $net
  $tap setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
  $tap setPlacementStatus PLACED
}

set tap_buffer [$db findMaster $sram_clock_buffer]
set taps {}
set index 0
foreach sram $srams {
  set tap [odb::dbInst_create $block $tap_buffer sram_clock_tap_$index]
  set tap_net [odb::dbNet_create $block sram_clock_$index]
  [$tap findITerm X] connect $tap_net
  [$sram findITerm A_CLK] connect $tap_net
  [$sram findITerm A_BIST_CLK] connect $tap_net
  lassign [choose_tap $sram $sram_tap_delay] net driver predicted
  hang_tap $sram $tap $net $driver
  lappend taps [list $sram $tap $sram_tap_delay $predicted]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Later passes correct the choice by what the last one missed, until every lead lies near the target.
proc settle_taps {passes} {
  global taps register_mean target sram_lead_tolerance
  for {set pass 0} {$pass < $passes} {incr pass} {
    set register_mean [mean_clock_arrival clk slow]
    set target [expr {$register_mean - $::sram_clock_lead}]
    find_candidates
    set corrected {}
    set moved 0
    foreach entry $taps {
      lassign $entry sram tap offset predicted
      set actual [arrival [$sram getName]/A_CLK]
      if {abs($actual - $target) > $sram_lead_tolerance} {
        set offset [expr {$offset + $actual - $predicted}]
        lassign [choose_tap $sram $offset] net driver predicted
        hang_tap $sram $tap $net $driver
        incr moved
      } else {
        set predicted $actual
      }
      lappend corrected [list $sram $tap $offset $predicted]
    }
    set taps $corrected
    if {!$moved} return
    detailed_placement
    estimate_parasitics -placement
  }
}
settle_taps 3

# REPAIR AT BOTH CORNERS
# Hold repair keeps a margin, which the SRAM inputs need at sign-off. A tap that moves afterwards changes hold
# at its SRAM, so hold is repaired once more.
# From the clock tree on, setup repair sizes and buffers but swaps no pins and rebuilds no logic. Where it
# rebuilt the gates behind the copies of a cloned sequencer register, the sign-off's comparison with the RTL
# lost its pairing of registers, though the netlist stayed equal to the synthesized one; the layout that
# stopped at the clones kept it (run record of T1 to T4, K, N and V).
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
settle_taps 2
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# SRAM LEAD
set register_mean [mean_clock_arrival clk slow]
set output [open $reports/sram_clock_lead.txt w]
puts $output [format "register mean %.3f ns at the slow corner" $register_mean]
set misses 0
foreach entry $taps {
  lassign $entry sram
  set lead [expr {$register_mean - [arrival [$sram getName]/A_CLK]}]
  puts $output [format "%-50s lead %.3f ns" [$sram getName] $lead]
  if {$lead < $sram_lead_window_min || $lead > $sram_lead_window_max} { incr misses }
}
close $output
if {$misses} { error "$misses SRAM clock pins lie outside the lead of $sram_lead_window_min to $sram_lead_window_max ns" }

write_db $results/9_cts.odb
write_def $results/9_cts.def
