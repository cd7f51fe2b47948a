# Top scan shift mode

# Each chain holds the registers of one clock, so clk and hclk stay
# unrelated in shift mode as well, and their crossings keep the bounds of
# the functional mode.
set clk_period 10000
set hclk_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# Hold the scan controls in shift mode to time the chains from flop to flop.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] interface.sdc]
source [file join [file dirname [info script]] tap.sdc]
source [file join [file dirname [info script]] crossings.sdc]
source [file join [file dirname [info script]] resets.sdc]
