# Partition interface

# Drivers and loads
# Every pin faces the top's spine, whose buffers drive the inputs and whose
# wires load the outputs.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# Budgets
# Inputs go straight to registers and outputs come straight from them, so the
# top takes 60% of the period for its launch, wires and buffers, and the
# partition keeps 40% for its own pin wire and setup or clock-to-output.
# At 740.7 ps that is 444.4 ps outside and 296.3 ps inside. A speed grade
# gives its own share in percent (doc/specification.rst, Speed grades).
set outside_pct 60
if {[info exists ::env(RCF_FIT_OUTSIDE_PCT)]} {
  set outside_pct $::env(RCF_FIT_OUTSIDE_PCT)
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_max [expr {$outside_pct / 100.0 * $clk_period}]

proc set_budget {direction ports} {
  global outside outside_max
  set_${direction}_delay {*}$outside -max $outside_max $ports
  set_${direction}_delay {*}$outside -min 0 $ports
}

# Write port
set_budget input [get_ports {wr_valid wr_capture wr_row wr_addr wr_data}]
set_budget output [get_ports wr_busy]

# Coefficients and lane parameters
set_budget input [get_ports {coef_valid coef_data param_valid param_b param_g param_o}]

# Sweep and sums
set_budget input [get_ports sweep_start]
set_budget output [get_ports {sweep_busy acc_valid acc_data}]

# Reset, synchronized at the top
set_budget input [get_ports rst_n]

# Memory BIST
set_budget input [get_ports {bist_sel bist_start}]
set_budget output [get_ports {bist_done bist_fail}]

# Scan chains
set_budget input [get_ports scan_in*]
set_budget output [get_ports scan_out*]
