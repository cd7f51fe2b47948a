# Partition clock tree

source [file join $::env(FLOW_ROOT) common kit.tcl]
source [file join $::env(FLOW_ROOT) common reports.tcl]
source [file join $::env(FLOW_ROOT) common corners.tcl]
source [file join $::env(FLOW_ROOT) rcf_fit setup.tcl]

set corners {slow fast}
load_stage_corners place $corners
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the tree from the clock pin
# The buffers' threshold voltage is a flow setting (RCF_CLOCK_VT, R or L).
set clock_vt [flow_setting RCF_CLOCK_VT R]
set clock_root_buffer BUFx12f_ASAP7_75t_$clock_vt
set clock_buffers [list BUFx4_ASAP7_75t_$clock_vt BUFx8_ASAP7_75t_$clock_vt BUFx12f_ASAP7_75t_$clock_vt]
set clock_cluster_size 24
set clock_cluster_diameter 30
set clock_buffer_distance 60
set clock_max_skew 30
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -max_skew $clock_max_skew -apply_ndr root_only
report_cts -out_file [file join $report_dir cts_tree.rpt]

# Time against the tree
constrain_propagated
estimate_parasitics -placement

# Buffer the bare ports
buffer_bare_ports BUFx2_ASAP7_75t_R

# Repair setup and hold at both corners
# Hold inside the partition reads a few ps worse in flat timing at the top,
# so hold is repaired with 10 ps in hand.
set hold_margin 10
repair_design
repair_timing_by_mode 0 $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage cts
write_timing_report cts
write_stage_report cts
write_corner_report cts $corners clk
write_corner_paths cts $corners
