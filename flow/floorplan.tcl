set stage_input netlist
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# AREA WITH SCAN TWINS
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set index [lsearch -exact $scan_twins $name]
  if {$index >= 0 && $index % 2 == 0} {
    set master [$db findMaster [lindex $scan_twins [expr {$index + 1}]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The core holds cells and macros at the target utilization, and the die keeps the aspect ratio, so the
# height solves (ratio H - 2 mx)(H - 2 my) = core area.
if {[llength $die_size] == 2} {
  lassign $die_size die_width die_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set linear [expr {2.0 * $core_margin_x + 2.0 * $aspect_ratio * $core_margin_y}]
  set constant [expr {4.0 * $core_margin_x * $core_margin_y - $core_area}]
  set die_height [expr {($linear + sqrt($linear * $linear - 4.0 * $aspect_ratio * $constant)) / (2.0 * $aspect_ratio)}]
  set die_width [expr {$aspect_ratio * $die_height}]
}
set column [expr {$site_width * 2}]
set die_width [expr {ceil($die_width / $column) * $column}]
set core_rows [expr {int(ceil(($die_height - 2.0 * $core_margin_y) / $row_height))}]
set die_height [expr {$core_rows * $row_height + 2.0 * $core_margin_y}]
set core_llx $core_margin_x
set core_lly $core_margin_y
set core_urx [expr {$die_width - $core_margin_x}]
set core_ury [expr {$die_height - $core_margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] -site $site

set outline [open $reports/floorplan.txt w]
puts $outline [format "cell_area_um2 %.0f" $cell_area]
puts $outline [format "macro_area_um2 %.0f" $macro_area]
puts $outline [format "die_um %.2f %.2f" $die_width $die_height]
puts $outline [format "core_um %.2f %.2f %.2f %.2f" $core_llx $core_lly $core_urx $core_ury]
puts $outline [format "utilization %.3f" [expr {($cell_area + $macro_area) / (($core_urx - $core_llx) * ($core_ury - $core_lly))}]]
close $outline

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# MACROS
# Sample RAMs sit in the south corners and factor RAMs in the north corners. The covariance pair faces
# across a channel at the centre, so the read registers between them reach both pin rows.
proc find_sram {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $::sram_master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set sram_width [expr {[[$db findMaster $sram_master] getWidth] / double($dbu)}]
set sram_height [expr {[[$db findMaster $sram_master] getHeight] / double($dbu)}]
set centre_x [expr {($core_llx + $core_urx) / 2.0}]
set centre_y [expr {($core_lly + $core_ury) / 2.0}]
set cov_x [expr {round(($centre_x - $sram_width / 2.0) / $column) * $column}]
set cov_0_y [expr {round(($centre_y - $cov_channel / 2.0 - $sram_height - $core_lly) / $row_height) * $row_height + $core_lly}]
set cov_1_y [expr {$cov_0_y + $sram_height + $cov_channel}]
set east_x [expr {floor(($core_urx - $sram_width) / $column) * $column}]
set north_y [expr {$core_ury - $sram_height}]

set macro_plan [list \
  *u_sample_ram_gyro*  $core_llx $core_lly MX \
  *u_sample_ram_accel* $east_x   $core_lly MX \
  *u_cov_ram_0*        $cov_x    $cov_0_y  MX \
  *u_cov_ram_1*        $cov_x    $cov_1_y  R0 \
  *u_factor_ram_0*     $core_llx $north_y  R0 \
  *u_factor_ram_1*     $east_x   $north_y  R0]
foreach {pattern x y orientation} $macro_plan {
  set inst [find_sram $pattern]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# HALOS
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setHalo $halo $halo $halo $halo
  }
}

# CHANNEL MOUTHS
# Soft blockages keep global placement from packing the ends of the covariance channel, where the lane
# wiring turns into it.
set mouth_bottom [expr {round(($cov_0_y + $sram_height) * $dbu)}]
set mouth_top [expr {round($cov_1_y * $dbu)}]
foreach {left right} [list [expr {$cov_x - $macro_halo}] [expr {$cov_x + $mouth_depth}] \
                           [expr {$cov_x + $sram_width - $mouth_depth}] [expr {$cov_x + $sram_width + $macro_halo}]] {
  set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] $mouth_bottom [expr {round($right * $dbu)}] $mouth_top]
  $blockage setSoft
}

# PLACEMENT GUIDES
proc guide {name box} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  return $region
}

# The feature stages stay near their pins, in the band north of the covariance pair, and the sequencer sits
# just north of cov_ram_1. The memory-test controller sits west of the covariance pair at the channel's
# height, which keeps its wires to the six collars short.
set band_bottom [expr {$cov_1_y + $sram_height + $macro_halo}]
set band_top [expr {$north_y - $macro_halo - $capture_depth}]
set memory_test_right [expr {$cov_x - $macro_halo}]
set guides [list \
  feature_stage_one {*u_feature_pipe*stage_one*} [list $core_llx $band_bottom [expr {$core_llx + $feature_reach}] $band_top] \
  feature_stage_two {*u_feature_pipe*feat_out*} [list [expr {$core_urx - $feature_reach}] $band_bottom $core_urx $band_top] \
  sequencer $sequencer_cells [list $cov_x [expr {$band_bottom + $capture_depth}] [expr {$cov_x + $sram_width}] \
                                  [expr {$band_bottom + $capture_depth + $sequencer_depth}]] \
  memory_test $memory_test_cells [list [expr {$memory_test_right - $memory_test_size}] [expr {$centre_y - $memory_test_size / 2.0}] \
                                      $memory_test_right [expr {$centre_y + $memory_test_size / 2.0}]]]
foreach {name pattern box} $guides {
  set region [guide $name $box]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $region addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no instance matches the $name guide ($pattern)"
  }
}

# Every register that takes an SRAM output straight stays in a short segment of the strip along that pin
# row, outside the halo, so the 5.3 ns read keeps its wire short.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set bottom [expr {[$box yMax] / double($dbu) + $macro_halo}]
    set top [expr {$bottom + $capture_depth}]
  } else {
    set top [expr {[$box yMin] / double($dbu) - $macro_halo}]
    set bottom [expr {$top - $capture_depth}]
  }
  set segments {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set pin_x [expr {([[$output getBBox] xMin] + [[$output getBBox] xMax]) / 2.0 / $dbu}]
    set segment [expr {int(($pin_x - [$box xMin] / double($dbu)) / $capture_segment)}]
    if {![dict exists $segments $segment]} {
      set left [expr {max([$box xMin] / double($dbu) + $segment * $capture_segment, $core_llx)}]
      set right [expr {min($left + $capture_segment, $core_urx)}]
      dict set segments $segment [guide capture_[string map {. _} [$inst getName]]_$segment [list $left $bottom $right $top]]
    }
    foreach load [[$output getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
        [dict get $segments $segment] addInst [$load getInst]
      }
    }
  }
}

# Each memory-test collar stays in the strip beyond its macro's read registers, facing the test port's pins.
# The covariance pair faces across its channel, whose middle holds the write-back registers, so its collars
# are left to the placer, which keeps them at the channel.
set sram_reach [expr {$macro_halo + $capture_depth + $collar_depth}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set bottom [expr {[$box yMax] / double($dbu) + $macro_halo + $capture_depth}]
    set top [expr {$bottom + $collar_depth}]
  } else {
    set top [expr {[$box yMin] / double($dbu) - $macro_halo - $capture_depth}]
    set bottom [expr {$top - $collar_depth}]
  }
  set left [expr {max([$box xMin] / double($dbu), $core_llx)}]
  set right [expr {min([$box xMax] / double($dbu), $core_urx)}]
  set facing 0
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] getName] ne $sram_master} continue
    set other_box [$other getBBox]
    if {$left < [$other_box xMax] / double($dbu) && $right > [$other_box xMin] / double($dbu)
        && $bottom < [$other_box yMax] / double($dbu) + $sram_reach
        && $top > [$other_box yMin] / double($dbu) - $sram_reach} {
      set facing 1
    }
  }
  if {$facing} continue
  set wrapper [string range [$inst getName] 0 end-[string length .u_sram]]
  set region [guide collar_[string map {. _} $wrapper] [list $left $bottom $right $top]]
  set members 0
  foreach cell [$block getInsts] {
    if {[string match $wrapper.u_collar.* [$cell getName]]} {
      $region addInst $cell
      incr members
    }
  }
  if {$members == 0} {
    error "no collar cells beside [$inst getName]"
  }
}

# ROWS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $results/1_floorplan.odb
