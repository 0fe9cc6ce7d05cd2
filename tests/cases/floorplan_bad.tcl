read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# COVARIANCE RAM TURNED AWAY FROM THE CHANNEL
foreach inst [$block getInsts] {
  if {[string match *u_cov_ram_1* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
  }
}

# FEATURE BITS 5 AND 6 SWAPPED
set low [lindex [[$block findBTerm {feat_in_data[5]}] getBPins] 0]
set high [lindex [[$block findBTerm {feat_in_data[6]}] getBPins] 0]
set low_box [lindex [$low getBoxes] 0]
set high_box [lindex [$high getBoxes] 0]
set shift [expr {[$high_box yMin] - [$low_box yMin]}]
foreach {bpin delta} [list $low $shift $high [expr {-$shift}]] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer $x0 [expr {$y0 + $delta}] $x1 [expr {$y1 + $delta}]
}

# CHAIN 3 CUT
set out [$block findBTerm {scan_out[3]}]
$out disconnect

# CHAIN OF EIGHT BUFFERS SPLICED INTO THE SCAN_EN TREE
set db [ord::get_db]
set buffer [$db findMaster sg13g2_buf_1]
set select ""
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    set select [$inst findITerm SCE]
    break
  }
}
set previous [$select getNet]
$previous setDoNotTouch 0
$select disconnect
for {set link 0} {$link < 8} {incr link} {
  set spliced [odb::dbInst_create $block $buffer scan_enable_spliced_$link]
  [$spliced findITerm A] connect $previous
  set previous [odb::dbNet_create $block scan_enable_spliced_$link]
  [$spliced findITerm X] connect $previous
}
$select connect $previous

write_db $::env(BAD_DB)
