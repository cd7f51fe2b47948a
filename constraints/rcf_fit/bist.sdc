# Partition memory BIST mode

set clk_period 740.7
# A speed grade gives its own period in ps (doc/specification.rst, Speed
# grades); release 1.1 keeps 740.7 ps.
if {[info exists ::env(RCF_CLK_PERIOD)]} {
  set clk_period $::env(RCF_CLK_PERIOD)
}
source [file join [file dirname [info script]] clocks.sdc]

# Hold the scan inputs as in functional mode.
# BIST runs with every scan flop on its functional input.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Select the BIST engine at every SRAM wrapper to time its paths into the
# macros. The select changes only while every chip enable is low.
set_case_analysis 1 [get_ports bist_sel]

source [file join [file dirname [info script]] interface.sdc]
