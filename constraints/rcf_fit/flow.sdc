# Partition implementation constraints

set clk_period 740.7
# A speed grade gives its own period in ps (doc/specification.rst, Speed
# grades); release 1.1 keeps 740.7 ps.
if {[info exists ::env(RCF_CLK_PERIOD)]} {
  set clk_period $::env(RCF_CLK_PERIOD)
}
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] interface.sdc]

# Scan controls
# scan_en and test_mode stay free here, so that placement and repair see the
# shift paths and build a buffer tree for scan_en. They change only between
# shift and capture, so 20% of the period is left outside for them.
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max [expr {0.2 * $clk_period}] $scan_controls
set_input_delay {*}$outside -min 0 $scan_controls
