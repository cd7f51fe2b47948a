# Partition functional mode

set clk_period 740.7
source [file join [file dirname [info script]] clocks.sdc]

# Hold the scan inputs in functional mode to time the capture paths alone.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] interface.sdc]
