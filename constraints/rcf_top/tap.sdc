# TAP interface and crossings

# Port budgets, south edge
# tap_tdo leaves on the falling edge of tck and is taken on the next rising
# one, so a quarter period outside still leaves a quarter inside.
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 5000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap_outside -max 5000 [get_ports tap_tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tap_tdo]

# TAP to core
# Bound the BIST request and the TAP reset, which cross through the
# sequencer's synchronizers, to one core period of data delay.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Drop the hold check from tck to clk, which have no phase relation.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# Core to TAP
# Bound the BIST status bits, which cross through the TAP's synchronizer,
# to one core period of data delay.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Drop the hold check from clk to tck, which have no phase relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
