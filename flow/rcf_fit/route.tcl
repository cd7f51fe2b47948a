# Partition routing

source [file join $::env(FLOW_ROOT) common kit.tcl]
source [file join $::env(FLOW_ROOT) common reports.tcl]
source [file join $::env(FLOW_ROOT) common corners.tcl]
source [file join $::env(FLOW_ROOT) common routing.tcl]
source [file join $::env(FLOW_ROOT) rcf_fit setup.tcl]

set corners {slow fast}
load_stage_corners cts $corners
constrain_propagated
pin_route_threads

# Route on M2 to M6
# M6 also carries the power pins, so signals keep to its free tracks.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M5 0.2
set_global_routing_layer_adjustment M6 0.1
route_globally route
set overflow [check_global_overflow route]

# Repair on global routes
set hold_margin 10
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing_by_mode 0 $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# Route in detail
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
write_corner_paths route $corners
write_route_report route $overflow $drc $antennas
