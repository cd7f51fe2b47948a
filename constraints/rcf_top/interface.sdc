# Top interface

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ahb_outside [at_mean_arrival hclk]

# Outside budgets of the core-clock interfaces in ps
# A speed grade gives its own (doc/specification.rst, Speed grades); release
# 1.1 keeps 330 ps for the ingest and 300 ps for the results. Shift mode
# keeps the functional budgets.
set ingest_budget 330
set result_budget 300
if {[info exists ::env(RCF_INGEST_BUDGET)]} {
  set ingest_budget $::env(RCF_INGEST_BUDGET)
}
if {[info exists ::env(RCF_RESULT_BUDGET)]} {
  set result_budget $::env(RCF_RESULT_BUDGET)
}

# Tile ingest, west edge
set ingest_inputs [get_ports {ingest_valid ingest_first ingest_data*}]
set_input_delay {*}$core_outside -max $ingest_budget $ingest_inputs
set_input_delay {*}$core_outside -min 0 $ingest_inputs
set_output_delay {*}$core_outside -max $ingest_budget [get_ports ingest_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ingest_ready]

# Results, east edge
set_input_delay {*}$core_outside -max $result_budget [get_ports result_ready]
set_input_delay {*}$core_outside -min 0 [get_ports result_ready]
set result_outputs [get_ports {result_valid result_last result_data*}]
set_output_delay {*}$core_outside -max $result_budget $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# AHB-Lite, south edge
# hresetn is timed with the bus inputs, because AHB-Lite releases it just
# after a rising hclk edge and the slave takes it as a synchronous reset.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$ahb_outside -max 1000 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 1000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# Scan chains, south edge
# The tester takes 20% of the period on each side of the chains. Chain 143
# holds the AHB slave's registers on hclk; the other chains are on clk.
set scan_budget [expr {0.2 * $clk_period}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 143} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set ahb_scan_in [get_ports {scan_in[143]}]
set ahb_scan_out [get_ports {scan_out[143]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ahb_outside -max $scan_budget $ahb_scan_in
set_input_delay {*}$ahb_outside -min 0 $ahb_scan_in
set_output_delay {*}$ahb_outside -max $scan_budget $ahb_scan_out
set_output_delay {*}$ahb_outside -min 0 $ahb_scan_out
