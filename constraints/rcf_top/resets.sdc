# Asynchronous resets

# rst_n is asserted at any time and released through rcf_reset_sync. In
# shift mode test_mode routes it around the synchronizer straight to the
# registers' synchronous resets. trst_n resets the TAP asynchronously and
# reaches the core through a synchronizer. hresetn is timed as an AHB input
# (interface.sdc).

# Bound rst_n to one core period, with no hold check against any clock.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Drop hold from rst_n, which has no clock.
set_false_path -hold -from [get_ports rst_n]

# Bound trst_n to half a TAP period, with no hold check against any clock.
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
# Drop hold from trst_n, which has no clock.
set_false_path -hold -from [get_ports trst_n]
