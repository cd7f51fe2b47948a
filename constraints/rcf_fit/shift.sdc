# Partition scan shift mode

set clk_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# Hold the scan inputs in shift mode to time the chains from flop to flop.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] interface.sdc]
