set stage_input 3_scan_swap
source flow/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins, fed from the chip's TopMetal2, and the rails reach them by
# stacked vias. Metal5 straps on top of the rails blocked those stacks, so each Metal5 strap runs along the
# middle of a row, clear of both rails, and joins TopMetal1 alone.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set core_m5_offset [expr {($row_height - $core_m5_width) / 2.0}]
set core_m5_spacing [expr {$core_m5_rows_apart * $row_height - $core_m5_width}]
add_pdn_stripe -grid core -layer Metal5 -width $core_m5_width -pitch $core_m5_pitch -offset $core_m5_offset \
  -spacing $core_m5_spacing -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $core_strap_width -pitch $core_strap_pitch \
  -offset [expr {$core_strap_pitch / 4.0}] -spacing [expr {$core_strap_pitch / 2.0 - $core_strap_width}] \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRIDS
# VDD! covers only the 38.8 um next to the pin edge and VDDARRAY! the far 73.3 um, so the Metal5 straps are
# offset by orientation to put VDD straps over both bands. Pins south (R0): VDD at 7.0, 31.0, 55.0, 79.0
# and 103.0 um above the macro's bottom. Pins north (MX): VDD at 15.8, 39.8, 63.8, 87.8 and 111.8 um.
set sram_offsets {R0 6.0 MX 14.8}
foreach {orientation offset} $sram_offsets {
  define_pdn_grid -name sram_$orientation -voltage_domains CORE -macro -cells $sram_master \
    -orient $orientation -halo {0 0 0 0}
  add_pdn_stripe -grid sram_$orientation -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $offset -spacing [expr {$sram_strap_pitch / 2.0 - $sram_strap_width}] -starts_with POWER
  add_pdn_connect -grid sram_$orientation -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_$orientation -layers {Metal5 TopMetal1}
}

pdngen

write_db $results/4_pdn.odb
