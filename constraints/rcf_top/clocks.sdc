# Top clocks

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty 40 [get_clocks hclk]

# TAP clock
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty 40 [get_clocks tck]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The kernel table SRAM model has one timing view for every corner, so its
# own delays are derated by 10% each way in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
