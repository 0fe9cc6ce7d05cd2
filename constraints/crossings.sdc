# CROSSINGS BETWEEN CLK AND REG_CLK
# The register port crosses by a request/acknowledge handshake with synchronizers and held data, so a path
# between the clocks only needs a bound on its wire and logic delay, and its hold check is meaningless.
set_max_delay 7.3 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 7.3 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ASYNCHRONOUS RESETS
# Both resets are asserted asynchronously and released through their own synchronizers, so they get a bound
# instead of a budget, and no hold check.
set_max_delay 7.3 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
