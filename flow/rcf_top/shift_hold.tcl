# Top-level hold in shift mode

source [file join $::env(FLOW_ROOT) common kit.tcl]
source [file join $::env(FLOW_ROOT) common reports.tcl]
source [file join $::env(FLOW_ROOT) common corners.tcl]
source [file join $::env(FLOW_ROOT) common routing.tcl]
source [file join $::env(FLOW_ROOT) rcf_top setup.tcl]

# Load the routed top with the shift constraints
# Where the shift constraints time clk and hclk together, hold is checked
# between their trees, which share no clock cell. The flow constraints drop
# those checks, so they are repaired here on the routed layout.
set corners {slow fast}
load_stage_corners route $corners
constrain_propagated
read_spef [file join $level_dir route.spef]
pin_route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $corners {
  puts [format "shift: hold WNS %s before %.1f ps" $corner [worst_slack -min -corner $corner]]
}

# Slack as text, or no path where none is timed
proc slack_text {slack} {
  if {$slack > 1e30} {
    return "no path"
  }
  return [format "%.1f ps" $slack]
}

# Keep the repair to the paths between the trees
# Paths within one tree and at the ports were repaired in func mode, where
# their setup counts too, so a hold buffer on them here would only cost
# func setup.
set_false_path -hold -from [all_inputs -no_clocks]
set_false_path -hold -to [all_outputs]
foreach clock [all_clocks] {
  set_false_path -hold -from $clock -to $clock
}
foreach corner $corners {
  puts "shift: hold WNS $corner between the trees [slack_text [worst_slack -min -corner $corner]]"
}

# Repair hold between the trees
set hold_margin 5
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Route the changes and fill again
check_block_pin_tracks M4
set drc [route_in_detail route_shift]
fill_rows [flow_setting VT_TAGS]
check_placement -verbose
set drc [check_routed_drc route_shift]
set antennas [check_antennas -report_file [file join $report_dir route_shift_antennas.rpt]]

# Time on extracted wires
extract_parasitics -ext_model_file [flow_setting RCX_RULES]
write_spef [file join $level_dir route.spef]
read_spef [file join $level_dir route.spef]

save_stage route

# Report shift-mode slack between the trees
set file [open [file join $report_dir route_shift_corners.rpt] w]
puts $file "# route, shift mode, paths between the trees"
foreach corner $corners {
  foreach {side flag} {setup -max hold -min} {
    puts $file [format "%-28s %s" "$side WNS $corner shift" [slack_text [worst_slack $flag -corner $corner]]]
    puts $file [format "%-28s %.1f ps" "$side TNS $corner shift" [total_negative_slack $flag -corner $corner]]
  }
}
close $file
write_route_report route_shift 0 $drc $antennas
