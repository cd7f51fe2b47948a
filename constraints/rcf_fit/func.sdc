# Partition functional mode

set clk_period 740.7
# A speed grade gives its own period in ps (doc/specification.rst, Speed
# grades); release 1.1 keeps 740.7 ps.
if {[info exists ::env(RCF_CLK_PERIOD)]} {
  set clk_period $::env(RCF_CLK_PERIOD)
}
source [file join [file dirname [info script]] clocks.sdc]

# Hold the scan inputs in functional mode to time the capture paths alone.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] interface.sdc]
