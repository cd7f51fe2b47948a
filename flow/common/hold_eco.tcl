# Hold ECO on a routed level
#
# A speed grade may end routing with hold slack below the margin that its
# repair aimed at (the repair reports RSZ-0064), and sign-off's extraction
# reads hold a little lower than the flow's. This stage loads the routed
# layout with its extracted wires, repairs hold at both corners to the
# margin ROUTE_HOLD_MARGIN (ps) with buffers, routes the changed nets again
# incrementally, fills, extracts and saves the stage as route again.

source [file join $::env(FLOW_ROOT) common kit.tcl]
source [file join $::env(FLOW_ROOT) common reports.tcl]
source [file join $::env(FLOW_ROOT) common corners.tcl]
source [file join $::env(FLOW_ROOT) common routing.tcl]
source [file join $::env(FLOW_ROOT) $level setup.tcl]

set corners {slow fast}
load_stage_corners route $corners
constrain_propagated
foreach corner $corners {
  read_spef -corner $corner [file join $level_dir route.spef]
}
pin_route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set margin [flow_setting ROUTE_HOLD_MARGIN]
foreach corner $corners {
  puts [format "hold_eco: before, hold WNS %s %.1f ps, setup WNS %s %.1f ps" $corner \
    [worst_slack -min -corner $corner] $corner [worst_slack -max -corner $corner]]
}

# Buffer every output port whose net also meets logic
# Sign-off fails a port that meets logic with no buffer between; the
# partition's flow lets a chain's last flop drive its scan output and logic
# together, which the grade's chain order gave one port.
set ::port_loads_need_buffer 1
puts "hold_eco: [buffer_bare_ports BUFx2_ASAP7_75t_R] ports buffered"

# Repair hold on the routed layout and route the changes
# The repair can leave endpoints below the margin (RSZ-0064); each of those
# then gets a buffer of its own in front of its pin, in up to three rounds.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $margin
set hold_cell [flow_setting ROUTE_HOLD_CELL BUFx2_ASAP7_75t_R]
for {set round 1} {$round <= 3} {incr round} {
  set ends [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 1000 \
    -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  foreach end $ends {
    set pin [[$end path] pin]
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -buffer_name hold_eco -net_name hold_eco_net
  }
  estimate_parasitics -placement
  puts [format "hold_eco: round %d, %d endpoints under %.1f ps, a buffer each, hold WNS fast %.1f ps" \
    $round [llength $ends] $margin [worst_slack -min -corner fast]]
}
detailed_placement
global_route -end_incremental
set drc [route_in_detail route_hold]
fill_rows [flow_setting VT_TAGS]
check_placement -verbose
set drc [check_routed_drc route_hold]
set antennas [check_antennas -report_file [file join $report_dir route_hold_antennas.rpt]]

# Time on extracted wires
extract_parasitics -ext_model_file [flow_setting RCX_RULES]
write_spef [file join $level_dir route.spef]
foreach corner $corners {
  read_spef -corner $corner [file join $level_dir route.spef]
}
foreach corner $corners {
  puts [format "hold_eco: after, hold WNS %s %.1f ps, setup WNS %s %.1f ps" $corner \
    [worst_slack -min -corner $corner] $corner [worst_slack -max -corner $corner]]
}
save_stage route
write_corner_report route_hold $corners clk
write_route_report route_hold 0 $drc $antennas
