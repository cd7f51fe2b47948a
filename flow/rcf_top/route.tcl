# Top-level routing

source [file join $::env(FLOW_ROOT) common kit.tcl]
source [file join $::env(FLOW_ROOT) common reports.tcl]
source [file join $::env(FLOW_ROOT) common corners.tcl]
source [file join $::env(FLOW_ROOT) common routing.tcl]
source [file join $::env(FLOW_ROOT) rcf_top setup.tcl]

set corners {slow fast}
load_stage_corners cts $corners
constrain_propagated
pin_route_threads

# Route on M2 to M7
# M8 and M9 carry power alone. Over the partitions the abstract blocks M1
# to M6, so the spine and the channel take the top's signals up to M7.
set_routing_layers -signal $signal_layers -clock $clock_layers
# The die is sparse outside the pin edges, where the partitions' pins need
# every track, so the top keeps only a tenth of each layer in reserve.
set_global_routing_layer_adjustment M2-M7 0.1
route_globally route
set overflow [check_global_overflow route]

# Repair on global routes
set hold_margin 10
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing_by_mode 0 $hold_margin

# Buffer the ports again
# The tree stage's repair can take out a placement buffer that stood at a
# port (hresetn in run 8), which leaves the port on logic again.
buffer_bare_ports BUFx2_ASAP7_75t_R
detailed_placement
global_route -end_incremental
check_placement -verbose

# Route in detail
check_block_pin_tracks M4
set drc [route_in_detail route]
puts "flow: $drc router DRC violations"

# Apply the router's own settings
if {[info exists ::env(PNR_HOOK_ROUTE)] && $::env(PNR_HOOK_ROUTE) ne ""} {
  source $::env(PNR_HOOK_ROUTE)
}

# Fill and check
fill_rows [flow_setting VT_TAGS]
check_placement -verbose
set antennas [check_antennas -report_file [file join $report_dir route_antennas.rpt]]
set drc [check_routed_drc route]

# Time on extracted wires
extract_parasitics -ext_model_file [flow_setting RCX_RULES]
write_spef [file join $level_dir route.spef]
read_spef [file join $level_dir route.spef]

save_stage route
write_timing_report route
write_stage_report route
write_corner_report route $corners clk
write_macro_arrivals route $corners clk
write_corner_paths route $corners
write_route_report route $overflow $drc $antennas
