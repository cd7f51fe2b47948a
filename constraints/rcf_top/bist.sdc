# Top memory BIST mode

set clk_period 740.7
# A speed grade gives its own period in ps (doc/specification.rst, Speed
# grades); release 1.1 keeps 740.7 ps.
if {[info exists ::env(RCF_CLK_PERIOD)]} {
  set clk_period $::env(RCF_CLK_PERIOD)
}
set hclk_period 2000
source [file join [file dirname [info script]] clocks.sdc]

# Hold the scan controls as in functional mode.
# BIST runs with every scan flop on its functional input.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Select the BIST engines at every SRAM wrapper and partition to time their
# paths into the macros. The select is the sequencer's register bist_select,
# which changes only while every chip enable is low. A flop with an inverting
# output holds 0 there.
set bist_select_pin [get_pins -of_objects [get_cells {u_sequencer.bist_select*}] -filter "direction == output"]
set_case_analysis [expr {[get_property $bist_select_pin lib_pin_name] eq "QN" ? 0 : 1}] $bist_select_pin

source [file join [file dirname [info script]] interface.sdc]
source [file join [file dirname [info script]] tap.sdc]
source [file join [file dirname [info script]] crossings.sdc]
source [file join [file dirname [info script]] resets.sdc]
source [file join [file dirname [info script]] scan_off.sdc]
