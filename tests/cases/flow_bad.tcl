read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# UPPER COVARIANCE RAM ON THE LOWER ONE
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[string match *u_cov_ram_0* [$inst getName]]} { set lower $inst }
  if {[string match *u_cov_ram_1* [$inst getName]]} { set upper $inst }
}
set box [$lower getBBox]
$upper setPlacementStatus PLACED
$upper setLocation [$box xMin] [expr {[$box yMin] + 50 * [$block getDefUnits]}]

# ONE CELL WITHOUT ITS SUPPLY
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set supply [$inst findITerm VDD]
  if {$supply ne "NULL"} {
    $supply disconnect
    break
  }
}

write_db $::env(BAD_DB)
