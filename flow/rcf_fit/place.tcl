# Partition placement

source [file join $::env(FLOW_ROOT) common kit.tcl]
source [file join $::env(FLOW_ROOT) common reports.tcl]
source [file join $::env(FLOW_ROOT) common scan.tcl]
source [file join $::env(FLOW_ROOT) common placement.tcl]
source [file join $::env(FLOW_ROOT) rcf_fit setup.tcl]

load_stage floorplan slow
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place, stitch and repair
place_and_repair $place_density $setup_margin \
  [list stitch_scan_chains scan_in scan_out $scan_first_chain $scan_chains $scan_exclude]

save_stage place
write_timing_report place
write_stage_report place
estimate_congestion place
