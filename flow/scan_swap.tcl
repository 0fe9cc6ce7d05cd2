set stage_input 2_pins
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

# SWAP
# Every flop is replaced by its scan twin under the same name, and D, CLK, RESET_B, Q and Q_N keep their
# nets. The scan data pins stay open until the chains are stitched by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set index [lsearch -exact $scan_twins [[$inst getMaster] getName]]
  if {$index < 0 || $index % 2 == 1} continue
  set twin [$db findMaster [lindex $scan_twins [expr {$index + 1}]]]
  set name [$inst getName]
  set region [$inst getRegion]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename ${name}_plain
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  incr swapped
}

# LEFTOVER FLOPS
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[$master findMTerm SCD] eq "NULL" && ![string match sg13g2_slgcp* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} {
  error "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}

set report [open $reports/scan_swap.txt w]
puts $report "swapped $swapped"
close $report
write_db $results/3_scan_swap.odb
