source flow/settings.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set results {}

proc um {value} { expr {$value / double($::dbu)} }
proc result {ok text} {
  lappend ::results [expr {$ok ? "PASS" : "FAIL"}] $text
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($aspect - $aspect_ratio) < 0.01}] [format "die %.1f x %.1f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
result [expr {$utilization > $target_utilization - 0.05 && $utilization < $target_utilization + 0.10}] \
  [format "placed utilization %.3f (target %.2f before repair)" $utilization $target_utilization]

# MACROS
# Name pattern, orientation (R0 faces the pins south, MX north) and place.
set macro_plan {
  *u_sample_ram_gyro*  MX south_west
  *u_sample_ram_accel* MX south_east
  *u_cov_ram_0*        MX centre
  *u_cov_ram_1*        R0 centre
  *u_factor_ram_0*     R0 north_west
  *u_factor_ram_1*     R0 north_east
}
set tolerance [expr {round(1.0 * $dbu)}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
result [expr {[llength $srams] == 6}] "[llength $srams] SRAM macros"
foreach {pattern orientation place} $macro_plan {
  set found [lsearch -all -inline -glob [lmap inst $srams {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    result 0 "one SRAM matches $pattern, found [llength $found]"
    continue
  }
  set inst [$block findInst [lindex $found 0]]
  set box [$inst getBBox]
  result [expr {[$inst getOrient] eq $orientation}] "$pattern orientation [$inst getOrient], wanted $orientation"
  switch $place {
    south_west { set ok [expr {abs([$box xMin] - [$core xMin]) < $tolerance && abs([$box yMin] - [$core yMin]) < $tolerance}] }
    south_east { set ok [expr {abs([$box xMax] - [$core xMax]) < $tolerance && abs([$box yMin] - [$core yMin]) < $tolerance}] }
    north_west { set ok [expr {abs([$box xMin] - [$core xMin]) < $tolerance && abs([$box yMax] - [$core yMax]) < $tolerance}] }
    north_east { set ok [expr {abs([$box xMax] - [$core xMax]) < $tolerance && abs([$box yMax] - [$core yMax]) < $tolerance}] }
    centre { set ok [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$core xMin] + [$core xMax]) / 2) < 2 * $tolerance}] }
  }
  result $ok "$pattern at $place ([format %.1f [um [$box xMin]]], [format %.1f [um [$box yMin]]])"
  set halo [$inst getHalo]
  set ok [expr {$halo ne "NULL" && [$halo xMin] == round($macro_halo * $dbu) && [$halo yMin] == round($macro_halo * $dbu)
                && [$halo xMax] == round($macro_halo * $dbu) && [$halo yMax] == round($macro_halo * $dbu)}]
  result $ok "$pattern halo of $macro_halo um"
  set by_pattern($pattern) $inst
}
# The channel between the covariance RAMs holds registers only, so its cells stay well below the core's density.
if {[info exists by_pattern(*u_cov_ram_0*)] && [info exists by_pattern(*u_cov_ram_1*)]} {
  set lower [$by_pattern(*u_cov_ram_0*) getBBox]
  set upper [$by_pattern(*u_cov_ram_1*) getBBox]
  set channel [um [expr {[$upper yMin] - [$lower yMax]}]]
  result [expr {abs($channel - $cov_channel) < 5.0}] [format "covariance channel %.1f um" $channel]
  set inside 0.0
  set margin [expr {round($macro_halo * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= [$lower xMin] && [$box xMax] <= [$lower xMax] &&
        [$box yMin] >= [$lower yMax] + $margin && [$box yMax] <= [$upper yMin] - $margin} {
      set inside [expr {$inside + [um [$box dx]] * [um [$box dy]]}]
    }
  }
  set density [expr {$inside / ([um [$lower dx]] * ($channel - 2.0 * $macro_halo))}]
  result [expr {$density < 0.5}] [format "covariance channel density %.2f" $density]
}

# KEEP-OUTS
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach sram $srams {
    set sram_box [$sram getBBox]
    set margin [expr {round($macro_halo * $dbu)}]
    if {[$box xMax] > [$sram_box xMin] - $margin && [$box xMin] < [$sram_box xMax] + $margin &&
        [$box yMax] > [$sram_box yMin] - $margin && [$box yMin] < [$sram_box yMax] + $margin} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] "$intruders cells inside SRAM halos"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
result [expr {$soft >= 2}] "$soft soft blockages at channel mouths"

# PIN SIDES
proc is_supply {bterm} {
  set net [$bterm getNet]
  expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}
}

proc side {bterm} {
  global block
  set die [$block getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set sides {
  west  {feat_in_*}
  east  {feat_out_*}
  north {m_axis_* scan_out*}
  south {clk rst_n reg_clk reg_rst_n imu_* reg_* scan_en scan_mode scan_in*}
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[is_supply $bterm]} continue
  set name [$bterm getName]
  set wanted ""
  foreach {edge patterns} $sides {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} { set wanted $edge }
    }
  }
  set edge [side $bterm]
  if {$edge ne $wanted} { lappend misplaced "$name on $edge" }
}
result [expr {[llength $misplaced] == 0}] "pin sides[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"

# FEATURE BUS ORDER
proc pin_y {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { return "" }
  set box [$bterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set order_ok 1
set previous -1
for {set bit 0} {$bit <= 128} {incr bit} {
  set west [expr {$bit < 128 ? "feat_in_data\[$bit\]" : "feat_in_valid"}]
  set east [expr {$bit < 128 ? "feat_out_data\[$bit\]" : "feat_out_valid"}]
  set y [pin_y $west]
  if {$y eq "" || $y <= $previous || $y != [pin_y $east]} {
    set order_ok 0
    break
  }
  set previous $y
}
result $order_ok "feature bus ascending south to north, in and out bits level, valid on top[expr {$order_ok ? "" : " (breaks at bit $bit)"}]"

# SRAM CAPTURE REGISTERS
# Every register that takes an SRAM output, straight or through repair buffers, must sit at that pin, just
# outside the halo.
proc registers_behind {net depth} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && [[$load getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {$depth > 0 && [string match sg13g2_buf_* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_behind [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

set reach_x [expr {round($capture_segment * $dbu)}]
set reach_y [expr {round(($macro_halo + $capture_depth + $row_height) * $dbu)}]
set far {}
set captures 0
foreach sram $srams {
  foreach output [$sram getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set pin [$output getBBox]
    foreach register [registers_behind [$output getNet] 3] {
      incr captures
      set box [$register getBBox]
      set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)}]
      set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]
      if {$dx > $reach_x || $dy > $reach_y} { lappend far "[$register getName] [format %.0f/%.0f [um $dx] [um $dy]] um" }
    }
  }
}
result [expr {$captures > 0 && [llength $far] == 0}] [format "%d SRAM capture registers, %d beyond %.0f um along or %.0f um out from their pin%s" \
  $captures [llength $far] [um $reach_x] [um $reach_y] [expr {[llength $far] ? ": [lrange $far 0 2]" : ""}]]

# SRAM SUPPLY STRAPS
# Each supply pin band of every SRAM must be crossed by a Metal5 strap of its own net.
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $metal5} { lappend straps [list [$net getName] [$wire getBox]] }
    }
  }
}
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {$net eq "NULL"} {
      result 0 "[$sram getName]/[[$iterm getMTerm] getName] has no supply net"
      continue
    }
    set box [$iterm getBBox]
    set crossed 0
    foreach strap $straps {
      lassign $strap strap_net strap_box
      if {$strap_net eq [$net getName] && [$strap_box yMin] < [$box yMax] && [$strap_box yMax] > [$box yMin] &&
          [$strap_box xMin] < [$box xMax] && [$strap_box xMax] > [$box xMin]} {
        set crossed 1
        break
      }
    }
    if {!$crossed} { result 0 "[$sram getName]/[[$iterm getMTerm] getName] is crossed by no Metal5 strap of [$net getName]" }
  }
}
result 1 "SRAM supply pins checked against [llength $straps] Metal5 straps"

# ROUTING LAYERS
set top_signal [lindex [split $signal_layers -] end]
result [expr {$top_signal eq "Metal5" && [lindex [split $clock_layers -] end] eq "Metal5"}] "signals and clocks end on $top_signal"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set supply [is_supply $bterm]
      if {(!$supply && $layer ni {Metal2 Metal3}) || ($supply && $layer ne "TopMetal1")} {
        lappend high_pins "[$bterm getName] on $layer"
      }
    }
  }
}
result [expr {[llength $high_pins] == 0}] "signal pins on Metal2 and Metal3, supply pins on TopMetal1[expr {[llength $high_pins] ? ": [lrange $high_pins 0 3]" : ""}]"
set chip_layer [[[ord::get_db] getTech] findLayer TopMetal2]
set chip_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $chip_layer} { incr chip_shapes }
    }
  }
}
result [expr {$chip_shapes == 0}] "$chip_shapes shapes on TopMetal2, which belongs to the chip"

# SCAN CHAINS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Walk back through buffers and inverters to the flop or port that drives a net.
proc source_of {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} { return [list inst $inst] }
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] != 1} { return [list gate $inst] }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set gate [$driver getInst]
    set next [$gate findITerm CLK]
    if {$next eq "NULL"} { set next [$gate findITerm A] }
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

set input [open $::env(FLOW_SYNCHRONIZERS)]
set synchronizers [split [string trim [read $input]] \n]
close $input

proc synchronizer_scope {inst} {
  set scope [join [lrange [split [$inst getName] .] 0 end-1] .]
  return [expr {$scope in $::synchronizers ? $scope : ""}]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { dict set scan_flops [$inst getName] 0 }
}
set chain_count [expr {$core_chains + 1}]
set scan_enable [$block findNet scan_en]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set out [$block findBTerm scan_out\[$chain\]]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    result 0 "chain $chain has no scan_out"
    continue
  }
  set links {}
  set source [source_of [$out getNet]]
  set length 0
  set clocks {}
  set error ""
  while {[lindex $source 0] eq "inst"} {
    set flop [lindex $source 1]
    if {[$flop findITerm SCD] eq "NULL"} { set error "[$flop getName] is no scan flop"; break }
    if {[dict get $scan_flops [$flop getName]]} { set error "[$flop getName] is in two chains"; break }
    dict set scan_flops [$flop getName] 1
    lappend links $flop
    dict set clocks [clock_of $flop] 1
    incr length
    set source [source_of [[$flop findITerm SCD] getNet]]
  }
  if {$error eq "" && $source ne [list port scan_in\[$chain\]]} { set error "chain starts at '$source'" }
  set wanted [expr {$chain == $register_chain ? "reg_clk" : "clk"}]
  if {$error eq "" && [dict keys $clocks] ne [list $wanted]} { set error "clocks [dict keys $clocks], wanted $wanted" }
  if {$error eq "" && [llength $links]} {
    set last [lindex $links 0]
    set scope [synchronizer_scope $last]
    if {$scope ne ""} {
      foreach iterm [[[$last findITerm Q] getNet] getITerms] {
        set reader [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [synchronizer_scope $reader] eq $scope} {
          set error "chain ends on a synchronizer stage that feeds [$reader getName]"
        }
      }
    }
  }
  result [expr {$error eq ""}] "chain $chain: $length flops in [join [dict keys $clocks] ,][expr {$error eq "" ? "" : ", $error"}]"
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
result [expr {$unchained == 0}] "$unchained scan flops outside every chain"
set open_enable 0
dict for {name used} $scan_flops {
  set source [source_of [[[$block findInst $name] findITerm SCE] getNet]]
  if {$source ne [list port scan_en]} { incr open_enable }
}
result [expr {$open_enable == 0}] "$open_enable scan enables not driven from scan_en"

# SCAN ENABLE TREE
# Buffers from the scan_en port to each SCE pin, every scan flop and clock gate found by its pin, and no net
# of the tree above the fanout limit.
proc enable_depths {net depth} {
  global enable_depth widest_enable
  set readers [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set widest_enable [expr {max($widest_enable, [llength $readers])}]
  foreach iterm $readers {
    set inst [$iterm getInst]
    set output ""
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set output $pin }
    }
    if {[regexp {^sg13g2_(buf_[0-9]+|inv_[0-9]+|dlygate4sd[0-9]_1)$} [[$inst getMaster] getName]] && $output ne ""} {
      enable_depths [$output getNet] [expr {$depth + 1}]
    } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
      dict set enable_depth [$inst getName] $depth
    }
  }
}
set enable_depth {}
set widest_enable 0
enable_depths $scan_enable 0
set unreached 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL" && ![dict exists $enable_depth [$inst getName]]} { incr unreached }
}
set depths [dict values $enable_depth]
set deepest [expr {[llength $depths] ? [tcl::mathfunc::max {*}$depths] : 0}]
set shallowest [expr {[llength $depths] ? [tcl::mathfunc::min {*}$depths] : 0}]
result [expr {$unreached == 0 && [llength $depths] > 0 && $deepest <= $scan_enable_max_depth && $widest_enable <= $scan_enable_fanout}] \
  "scan_en tree: [llength $depths] SCE pins $shallowest to $deepest buffers deep (at most $scan_enable_max_depth), $unreached not reached, widest net $widest_enable loads (at most $scan_enable_fanout)"

# VERDICT
set output [open $::env(CHECK_REPORT) w]
set failures 0
foreach {state text} $results {
  puts $output "$state $text"
  if {$state eq "FAIL"} { incr failures }
}
puts $output [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
close $output
if {$failures} {
  error "$failures floorplan and scan checks failed"
}
