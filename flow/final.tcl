set stage_input 11_route
set stage_corners {slow fast}
set stage_after_tree 1
source flow/load.tcl

# FILL
# Plain fill only, because the decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement

write_db $results/12_final.odb
write_def $results/12_final.def
write_verilog $results/12_final.v
write_verilog -include_pwr_gnd $results/12_final_power.v
