source constraints/func.sdc

# A register that the design does not have, so the flow must stop on this exception.
set_false_path -to [get_cells no_such_register]

# An output left without its budget, so the flow must stop on an unconstrained endpoint.
unset_output_delay -clock clk [get_ports imu_ready]
