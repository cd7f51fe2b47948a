# Top scan shift mode

# The tester drives clk and hclk from one source in phase, and the chains mix
# core and AHB registers, so the two are timed together here.
set clk_period 10000
set hclk_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# Hold the scan controls in shift mode to time the chains from flop to flop.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] interface.sdc]
source [file join [file dirname [info script]] tap.sdc]
source [file join [file dirname [info script]] resets.sdc]
