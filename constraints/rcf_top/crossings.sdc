# Core and AHB crossings

# The AHB slave passes its request and acknowledge as toggles through
# two-stage synchronizers and holds the request fields and the response
# steady until the toggle has crossed. Resets cross the same way.

# AHB to core
# Bound the request toggle, the held request fields and the AHB reset to one
# core period of data delay.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Drop the hold check from hclk to clk, which have no phase relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Core to AHB
# Bound the acknowledge toggle, the held response and the core reset to one
# core period of data delay.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Drop the hold check from clk to hclk, which have no phase relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
