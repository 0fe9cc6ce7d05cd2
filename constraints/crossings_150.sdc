# Crossings of the 150 MHz grade, bounded at one core period.
# CROSSINGS BETWEEN CLK AND REG_CLK
# The register port crosses by a request/acknowledge handshake with synchronizers and held data, so a path
# between the clocks only needs a bound on its wire and logic delay, and its hold check is meaningless. Only
# the handshake's registers start such paths: the request, the held fields and the reg_clk reset into clk, and
# the acknowledge and the read hold register back into reg_clk.
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

